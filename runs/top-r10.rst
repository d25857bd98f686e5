.. ------------------------------------------------------------------
.. top-r10.rst : Repeaters ahead of the slow partition inputs
.. ------------------------------------------------------------------

=================================================================
Run top-r10: repeaters ahead of the slow partition inputs
=================================================================

RTL of commit 64b2b77, partition run lane-r7 unchanged. Run top-r9 failed
the top's sign-off on one electrical item: 82.2 ps of slew at SS at
``u_lane7/dsk_align`` against the 80 ps that the partition views put on
every data input (``bas_top_partition_slew``). Its driver, ``place4878``
(BUFx10), was already SLVT after the ECO's slew swap; the rest was about
70 µm of wire with 14.9 fF, 12.9 fF of it coupling to two neighbours,
which the placement and global route repair (20% under the limit on
estimated wires) had not seen.

The flow gains a repeater stage between the detailed route and the Vt
swap ECO (``flow/bas_top/partition_repeat.tcl``, ``make top-repeat``).
It times the routed database with its extracted parasitics, gives each
partition data input over 70 ps (10 ps under the views' limit) a
BUFx6f that drives that pin alone, 80% of the way from the net's driver
to the pin, legalizes the repeaters with every other cell held, routes
the changed nets globally, and routes the whole design again in detail
from its guides. The ECO then runs on the new wires. The stages from
global route back were reused from run top-r9 (their inputs are
unchanged); the repeater, ECO and finish stages ran at 10 threads.

First try: detailed route over the old wires
============================================

The stage's first version took up only the changed nets' wires and ran
the detailed route over the rest, from the ECO's database. The router's
first pass found 449 violations (M1 and M2 metal spacing at nets that the
edit did not touch, 411 of them), the second pass left 408 after 17
minutes each, and the third stopped with DRT-1231 (no access point at
``u_frame_bank/age_q[0][0]/SI``). The script took up that pin's net and
routed again, which started over at more than 2,000 violations. The try
was stopped there, as run top-r8's routed clock trim had gone the same
way over its 64 passes.

Second try: the whole design routed again from its guides
=========================================================

The stage as committed. From ``5_4_repeat.log``:

::

  [INFO FLW-0781] 1136 partition data inputs read, 2 over 70.0 ps
  [INFO FLW-0782]   u_lane3/dsk_align: 71.7 ps, net dsk_align
  [INFO FLW-0782]   u_lane7/dsk_align: 84.5 ps, net net4877
  [INFO FLW-0784]   partrpt_1 legalized at (493.51, 100.98) um
  [INFO FLW-0784]   partrpt_0 legalized at (234.04, 101.79) um
  [INFO FLW-0787] wires of 32025 nets taken up, routed again from their guides
  [INFO FLW-0786] 2 repeaters added and routed

(84.5 ps is the slew before the ECO's SLVT swap of ``place4878``, which
this stage now precedes.) Legalization moved the repeaters by at most
2.4 µm. The detailed route went from 9,669 violations to 1,671, 1,207, 49
and 0 in five passes (run top-r9's route: 9,702, 1,577, 1,283, 69, 1, 0),
in 57.4 min at 10 threads (peak 24.8 GB), with no antenna violation.
The ECO then read setup WNS +32.6 ps and hold WNS -5.9 ps, swapped 24
cells to their slower twin for hold, and ended at +32.6 ps and +5.2 ps.
The repeater, ECO and finish stages took 77.7 min together.

Sign-off
========

The top's views of this build were copied into the working tree (``make
handoff-update-top``), and the steps of ``make signoff`` were run in two
parts on one set of databases: the partition's (``make handoff-lane``,
``make lane-signoff-run SIGNOFF_ARGS=--record LANE_SIGNOFF_J=4``, ``make
lane-clock-report``, four-state, scan-shift-lane, rtl-cosim-lane,
targets-lane) while the top's stages ran, and the top's (``make
top-signoff SIGNOFF_ARGS=--record``, four-state-netlist, scan-shift-top,
targets-top, flat-timing, routed-reports-top) after them. The partition
run gave **SIGNOFF PASS bas_lane** (29 checks) with figures equal to
run lane-r7's in ``runs/signoff.csv``. The top's gave **SIGNOFF PASS
bas_top** (30 checks); excerpts are in ``runs/top-r10-signoff.txt``.

=================================  ==============  ==============
Figure                             top-r9          top-r10
=================================  ==============  ==============
Setup at SS, sign-off              +25.3 ps        +23.9 ps
Hold, sign-off (FF)                +4.4 ps         +5.2 ps
Hold at TT and SS, sign-off        +18.3, +26.3    +18.1, +25.7
Slowest partition input at SS      82.2 ps         64.3 ps
Static IR drop, VDD and VSS        0.82%, 0.60%    0.82%, 0.60%
Cell area, sign-off                4,028.7 µm²     4,029.0 µm²
Tile power, sign-off (TT)          103.35 mW       103.35 mW
Hold cells (final)                 5,024           5,024
Clock cells, not LVT               0 of 967        0 of 967
Flat timing, func (setup SS,       +18.5, +4.4     +12.3, +5.2
hold FF)
=================================  ==============  ==============

The slowest partition input is now ``u_lane7/dsk_rd_en`` (64.3 ps, read
on the final database with sign-off's SS parasitics); both ``dsk_align``
pins are under 54 ps. The worst setup path is still ``tx_ready`` into
``u_tx_port/tx_data`` (+23.9 ps); the worst hold at FF is still the scan
link from ``u_merge_select5/select_q[3]`` to
``u_merge_select6/select_q[0]/SI`` (+5.2 ps). The project's flat timing
read setup 6.2 ps thinner than in run top-r9 (+12.3 ps, at
``u_tx_port/tx_data[81]``); where the 6.2 ps went was not examined. The
hold census (``flow/common/hold_census.tcl``) counts 28,745 cells, 5,024
hold cells and 281 balance buffers, as in run top-r9 plus the two
repeaters.

The flow's clock report (``make top-clock-report``) still fails the
plan's 40 ps over the top's own sinks: 66.1, 49.4 and 48.2 ps at SS, TT
and FF (``bas_top_clocks``). The partition pins lie 325.7 to 335.3 ps
from the tile pin at SS, 9.6 ps apart. The routed reports with the
partitions flat are ``runs/top-r10-clocks.txt`` and
``runs/top-r10-gray.txt``; the layout picture is ``runs/top-r10.png``.

The full reroute from the guides is what made this edit route clean.
The routed clock trim (``bas_top_clocks``, run records top-r7 and top-r8)
was never tried that way.
