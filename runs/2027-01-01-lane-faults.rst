=============================================================================
Lane run 11: the lane's faults under make signoff
=============================================================================

``make signoff`` on commit 6d41efb failed the lane's sign-off on two of
its faults, ``lane_lvt_swapped_to_slvt`` and ``lane_scan_enable_open``:
each command exited with 0 and did not print the failure that its fault
should cause. Commit d236be0 mends this; the cause is in its message.

1. The faults with a calling make's overrides
=============================================

Lane run 11 was made by make from an empty folder on d236be0 (8 threads,
``make synth-lane lane-final lane-views``, 23:56 to 02:06). Once its
``3_place.odb`` was written, ``signoff run signoff/rxdec_lane.toml -D
lane=build/rxdec_lane --only faults -j 2`` ran three times with
``MAKEFLAGS`` set as a calling make sets it, so that every make that a
fault's command starts inherits ``LANE_SHARE_ODB`` and ``LANE_SHIFT_ODB``:

===================================== ============================ ==========================
Configuration                         inherited value              faults
===================================== ============================ ==========================
6d41efb (kept out of the repository)  ``3_3_repair.odb``           FAIL, 0 of 2 items passed
d236be0                               ``3_3_repair.odb``           PASS, 2 of 2 items passed
d236be0                               ``missing.odb`` (no file)    PASS, 2 of 2 items passed
===================================== ============================ ==========================

The first run prints the two lines of the failure as it was found::

    fail lane_lvt_swapped_to_slvt: the command exited with 0 and did not print 'FAIL: SLVT is'
    fail lane_scan_enable_open: the command exited with 0 and did not print 'SHIFT FAIL rxdec_lane'

In the third, a check that read the inherited file would have failed on
the clean copy, so each command reads the file that it names. The third
fault, ``lane_cells_removed``, is planted only with ``--release`` and was
not run.

2. The lane's sign-off under make
=================================

``make --no-print-directory signoff-lane
LANE_SHIFT_ODB=build/rxdec_lane/6_final.odb
LANE_SHARE_ODB=build/rxdec_lane/6_final.odb THREADS=4`` on d236be0, that
is the step as make signoff ran it before the mend, with the overrides
that the step no longer gets, found lane run 11 up to date and ran
``signoff run`` with ``-j 4`` (``build/signoff/rxdec_lane``, 02:06 to
02:39)::

    PASS  faults       2 of 2 items passed, 140 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rxdec_lane: 31 passed; not applicable: frozen, antenna, levels

with setup_slack_ns=0.002181, hold_slack_ns=0.006823, power_mw=22.025 and
the bench's 52.86 / 39.00 Gb/s and 31 cycles. The flow figures of lane run
11 equal those of runs 6, 8, 9 and 10: +2.2 ps setup at SS and +6.8 ps
hold at FF on the final layout. The lane's own steps of make signoff then
ran with its overrides on the final layout: check-floorplan (PASS, every
one of 3,419 flops on a chain), check-slvt (PASS, 16.5% of cells),
check-utilization-lane (PASS, 54.02%) and check-scan-shift (PASS, two
chains of 1,710 and 1,709 flops, 128 bits each).

3. What was not run
===================

The whole of ``make signoff`` was not run on d236be0: no top level was
built in this work, so neither revision of the top, its own checks, the
pin comparison nor the six ``short-check-*`` steps, which make signoff now
runs, were run. check-four-state and check-four-state-netlist were not run
either.
