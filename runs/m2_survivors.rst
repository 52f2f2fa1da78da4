=============================
M2: the two surviving mutants
=============================

The mutant check of the whole sign-off run left two control mutants that no bench run kills:

- survivor 94 inverts bit 6 of the reset value of ``u_search.u_loader.blk_y`` (``rtl/window_loader.sv``
  line 175, in the reset mux of line 173), so the register comes out of reset at 64 instead of 0.
- survivor 97 holds ``sum_q`` low where it selects the next value of ``u_search.u_weight.trial_ub``
  (``rtl/weight_unit.sv`` line 217). Only that register's logic is changed, and ``trial`` and ``raised_ub``
  still load on ``sum_q``.

We looked for an input sequence that tells either one apart at the block's ports and found none, so no bench
run was added. ``blk_y`` is loaded at every block start in the same edge that sets ``blk_busy``, and every
register behind it is read only while its stage is valid. Before the first block start the changed value
reaches ``ta_addr`` and ``block_row`` only, and the top level passes ``ta_addr`` to a memory only while
``ta_ce`` is high, while the strips take ``block_row`` only while ``block_valid`` is high. The weight unit
decodes ``sum_q`` from an odd step and ``compare_q`` from an even one, so the two are never high together
after reset, and the mutated term never acts there. It can act only at the reset edge itself, when both
controls can power up high and the engine's gate can be open. ``trial_ub`` can then differ, but it is
reloaded at the first search step, before any sum reads it. Both mutants are therefore proved equal to the
RTL instead.

Proofs
======

Each proof is a miter of the unit from ``rtl/`` and a mutated copy, made from ``rtl/`` by
``formal/mutate.py`` on every run. Both sides take the same inputs, power up in the same state (whatever it
is) and are reset by the first clock edge. The gated clock is the project's clock-gate model with a free
enable, run with ``multiclock on``, so any gating pattern is covered. The engine is k-induction
(``smtbmc yices``, depth 4, SymbiYosys 0.68, Yices 2.7.0) with a 900 s limit. Register equality is asserted
beside the outputs, so that the property is inductive. The registers behind ``blk_y`` are asserted equal
only while their stage is valid, and ``trial_ub`` only once it has been reloaded.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 10 16

   * - proof
     - what is asserted
     - assumptions
     - time
     - result
   * - ``window_loader``
     - every loader output but ``chunk``, the three macros' ``ce``, ``we`` and ``addr`` after the top
       level's select, and the strips' ``cur_px``
     - same power-up state, reset at the first edge
     - 27 s
     - PASS, k-induction
   * - ``weight_unit``
     - ``done``, ``w_derived``, ``w_used``, ``offset``
     - as above, and the gate open while the unit is out of ``IDLE`` after reset
     - 18 s
     - PASS, k-induction
   * - ``weight_gate``
     - ``busy`` (the engine's gate enable) is high while ``u_weight`` is out of ``IDLE`` after reset, on
       ``search_engine`` as written
     - reset at the first edge
     - 1 s
     - PASS, k-induction

The loader's proof leaves out the outputs that ``blk_y`` cannot reach, because the multipliers in the path of
``chunk`` made the solver stall (no answer from either k-induction or PDR in 15 minutes with them in). Three
further checks run in the same target, and each fails it if it does not hold:

- ``formal/cones.ys`` lists the fan-out of ``blk_y`` and asserts that of the loader's outputs it reaches only
  ``ta_addr`` and ``block_row``, and that of the strips' outputs ``block_row`` reaches only ``cur_px``. The
  other outputs are the same logic of the same inputs in both copies.
- ``formal/thumb_select.py`` takes the macro select out of ``rtl/scd.sv`` into a module for the miter, and
  fails if ``ta_addr``, ``block_row`` or ``block_valid`` is named anywhere in ``rtl/scd.sv`` or
  ``rtl/search_engine.sv`` outside that select and the loader and strips connections.
- ``formal/match_loader.ys`` and ``formal/match_weight.ys`` apply Yosys's own mutation to the mux that the
  mutant check's note names and prove it equal to the generated copy (1,123 and 701 ``$equiv`` cells proven).

The read data of the thumbnail memories is a free input of the loader's miter. This is sound because the
memories' inputs are proved equal, so their contents and read data are equal at every cycle too.

Commands
========

``make prove-survivors`` (checks/survivors.mk) makes the copies, runs the checks above and then
``python3 formal/prove.py JOB survivor`` for ``window_loader``, ``weight_unit`` and ``weight_gate``, which runs
``sby -f formal/JOB.sby survivor`` and passes only on the PASS of both the base case and the induction. A
bounded pass, an undecided induction, a time-out or an error fails. The whole target took 55 s on two
threads (the base case and the induction run side by side). The log of the loader's proof ends::

    engine_0.induction: ##   0:00:09  Temporal induction successful.
    engine_0.basecase: ##   0:00:27  Status: passed
    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

and the weight unit's::

    engine_0.induction: ##   0:00:11  Temporal induction successful.
    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

Failing cases
=============

``make prove-survivors-bad`` runs the same three proofs on copies that must fail, each made by a sed script
in ``tests/cases/``, and passes only on a counterexample from reset at the named assertion. It took 15 s.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - change
     - result
   * - ``loader_port_reset.sed``
     - survivor 94 with the reset value of ``ta_ce`` high, a reset value that is read before it is reloaded
     - FAIL at ``read_ports``, step 1
   * - ``weight_result_reset.sed``
     - survivor 97 with bit 6 of the reset value of ``w_derived`` inverted
     - FAIL at ``derived_weight``, step 1
   * - ``engine_gate_closed.sed``
     - the weight unit's ``cancel`` tied low, so it runs on after an abort with the gate closed
     - FAIL at ``gate_open``, step 5

::

    summary:   failed assertion window_loader_miter.read_ports at window_loader_miter.sv:204.5-206.61 step 1
    summary:   failed assertion weight_unit_miter.derived_weight at weight_unit_miter.sv:107.5-107.69 step 1
    summary:   failed assertion weight_gate.gate_open at weight_gate.sv:67.5-67.59 step 5

Two more cases were run by hand. With ``blk_y`` loaded at block start from ``{block_by, 3'b100}`` the loader's
proof failed at ``block_rows``, step 3. With ``sum_q`` held high instead of low in the logic of
``trial_ub`` the weight unit's proof did not pass: the induction failed at ``trial_bound``
(``DONE (UNKNOWN, rc=4)``), so the target fails, but with no trace. A counterexample from reset needs the
unit to reach its search phase, about 170 steps at two steps a clock cycle. Bounded runs grow too slow for that
(about 25 s a step by step 119). Cover runs reached ``block_valid`` at step 11 and a macro read during a
window load at step 15 on the loader's miter, and ``SQUARE_N`` at step 47 on the weight unit's miter, so
the assumptions leave those states reachable. A cover of the search phase was stopped after 15 minutes at
step 119.

Unchecked
=========

- ``chunk`` and ``ref_px`` are held equal by the fan-out check, not by the solver.
- No cover reached the weight unit's search phase, so ``trial_bound`` and the step relations are shown
  reachable only as far as ``SQUARE_N``, and no trace shows a search.
- The macro select is proved as it is copied out of ``rtl/scd.sv``, and the wiring check is a text match on
  the two files, not an elaboration of the top level.
- The mutation of survivor 97 is taken with the mux inputs that the RTL leaves undefined folded away, as in
  the RTL text. With a free value on those inputs, ``trial_ub`` would take that value at every sum step, and
  the mutant would not be equal.
- The equality holds from a common power-up state. On the scan-stitched netlist the reset value of ``blk_y``
  would shift out of the chains, but the mutants are of the RTL, where ``scan_out`` is tied to 0.
