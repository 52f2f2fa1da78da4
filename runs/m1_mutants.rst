==============
M1: mutant runs
==============

The first run of sign-off's mutant check stopped before any mutant: with no mutant on, the workload failed on
the RTL as Yosys reads it, although the bench passed on the RTL itself::

    error run: with no mutant on, run test=workload of scd_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL, after: [1736614] ERROR record mismatch

Swapping one unit at a time for its Yosys reading found the downscaler. A lock-step comparison of both readings
showed the tile words differ: every pixel of a row slice landed in byte 0. The byte was written by a variable
part-select, ``slice_next[8 * slot +: 8]``, which the Yosys writer turned into a shift by a negated offset of too
few bits. The write is now a loop over the eight bytes with constant part-selects, the same logic in both
readings.

The check then passed its bars with six survivors (28 of 30, and 16 of 20 in control logic). Four got better
tests: an odd-height frame with a three-line last box row, a core reset with records queued behind a low
TREADY, a register read at the first edge after a write with the data beat ahead of its address, and memory
models that return an unknown word when a read meets a write. With those the check catches 30 of 30 and 18 of 20
(S1).

The last two survivors change no output. The reset value of ``u_search.u_loader.blk_y`` is reloaded at every
block start before it is used, and the read address it drives is only passed to a memory while the read enable is
high. ``sum_q`` and ``compare_q`` of the weight unit are never high in the same cycle, so the mutated term never
acts. Both were proved equal to the original in a scratch formal run, which was not committed; sign-off's own
proof did not decide them within its time, so they stay listed as survivors.
