=====================================================
S21, S22: the four releases signed off side by side
=====================================================

A clean ``make signoff`` of S19 took 329 minutes, one release after the other, and ran release 1.0's ECO stage and
every later stage twice, because that stage read the parasitics of scd's sign-off. Two changes went in (commit
fb9086e): the ECO stage times its input on its own extraction only, and ``make signoff`` builds the patched sources
first, then runs each release as one step (layout, views, sign-off, own checks), with the sign-offs side by side.

Before S21 the final DEF, GDS and every view of the four releases (44 files, the SPEFs without their date line)
were built from a clean clone before the change and from one with it, and from one with the derivative's changes to
the shared scripts (829db5e). All were byte for byte equal, and a second make after a real sign-off of scd changed
nothing.

S21
===

A clean clone of 829db5e ran ``make signoff`` from 17:26 UTC with all four sign-offs allowed at once (3, 3, 3 and 4
jobs), beside a sign-off of the derivative (DS1) and another of scd. At 17:36 the kernel stopped release 1.2's
sign-off for lack of memory; the machine then held 46.7 GB, 30.7 GB of it in five sign-offs' main processes. The run
was stopped. A sign-off is heaviest in its first minutes, so the levels now start their sign-offs in turn at a lock,
each when 16 GB are free and at least five minutes after the one before (0f8c91b).

S22
===

A clean clone of 0f8c91b, ``make signoff``, 18:09:51 to 19:48:00 UTC, exit 0: 98 minutes in all. DS1 ran beside it
until about 18:25, and a test of the derivative's CI part from 19:30 to 19:34.

==========  ======================  ====================  ====  ==============  =======================
level       layout and views ready  sign-off              jobs  own checks end  verdict
==========  ======================  ====================  ====  ==============  =======================
scd         18:13:04                18:13:04 to 19:19:10  3     19:27:53        SIGNOFF PASS, 30 passed
scd_splice  18:13:35                18:18:04 to 19:36:27  3     19:45:41        SIGNOFF PASS, 31 passed
scd_spares  18:14:07                18:23:05 to 19:40:59  3     19:45:51        SIGNOFF PASS, 31 passed
scd_meco    18:16:04                18:28:06 to 19:35:12  4     19:48:00        SIGNOFF PASS, 31 passed
==========  ======================  ====================  ====  ==============  =======================

The four layouts and their views were ready six minutes in, each stage run once. The own checks passed on every
level: 21 of 21 and 24 bench runs with 26 of 26 splice mutants for releases 1.0 and 1.1, 15 of 15 for 1.2, and for
1.3 56 bench verdicts as expected, 17 of 17 mutants of the fix and 21 of 21. The most memory in use on the machine
was 41.5 GB, at 18:35, with DS1 still in its last checks.

=========================  ===============  ===============  ===============  ===============
figure (S22)               release 1.0      release 1.1      release 1.2      release 1.3
=========================  ===============  ===============  ===============  ===============
setup slack at SS          +36.5 ps         +12.3 ps         +11.7 ps         +36.5 ps
hold slack                 +7.3 ps          +8.1 ps          +8.1 ps          +8.1 ps
power at SS, workload      54.841 mW        55.002 mW        55.011 mW        55.011 mW
=========================  ===============  ===============  ===============  ===============

The final DEF and GDS of all four releases are byte for byte those of the build before the change.
