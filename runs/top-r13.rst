.. ------------------------------------------------------------------
.. top-r13.rst : Routed trim of the top's core clock tree
.. ------------------------------------------------------------------

===============================================================
Run top-r13: the top's routed clock tree trimmed in the flow
===============================================================

Run top-r12 signed off both levels, but the top's own core clock sinks
spread 72.7 ps at SS, 57.3 ps at TT and 51.1 ps at FF against the plan's
40 ps (``bas_top_clocks``). The tree stage balances subtrees on the
placement wire model, and routed, the ungated register tree comes out
earlier than the gated trees, by an amount that no stage before detailed
routing can predict (tile specification, section 3.5). The trim of
release 1.1, run in top-r7 and again on a copy of top-r8's database,
failed twice in the detailed route, and even its database with 489
violations read 47.8 ps.

Cause of the trim's earlier shortfall
=====================================

A probe on run top-r12's routed database with its extracted SPEF, in a
scratch session, placed the old trim's plan (264 BUFx2 at 20 ps each,
window 30 ps) and timed it again. The top's sinks then read 460.5 to
518.3 ps, still 57.9 ps apart, and a leaf of ``u_benes_net/input_clk``
that took one buffer came out 26 ps earlier than before:

::

  Found 182 unannotated drivers.            (before the edit)
  Found 446 unannotated drivers.            (after it)
  Found 77 partially unannotated drivers.

A net whose pins change keeps only part of its SPEF annotation, and the
timer then reads the net without its wires, which moves every sibling of
the edited leaf. A single net cannot be estimated instead:
``est::estimate_parasitic_net`` after ``read_spef`` stopped OpenROAD with
signal 11 in ``computeAverageCutResistance``. With the SPEF rewritten so
that the buffer placed at each point takes the point's pin on the routed
net (the buffer stands within a few microns of it), the timer reads no
partly annotated driver, and the first 264 buffers came out at 23.7 ps
each rather than the 20 ps counted, which the old trim could not see.

Fix
===

``flow/bas_top/clock_trim.tcl`` is now a stage of the flow
(``make top-trim``) between the repeater stage and the Vt swap ECO, which
now writes ``5_6_eco.odb``. It times the routed database at SS without
derates, adds BUFx2 delay buffers at the leaf points whose earliest sink
is more than 30 ps before the latest top sink, rewrites the SPEF and
times again, for at most three rounds, counting each buffer at the last
round's mean delay. It then legalizes the buffers with a free site on
either side and routes the whole design again from its guides. That
route is shared with the repeater stage (``flow/common/reroute.tcl``,
with the retry on DRT-1231). The partition pins are not trimmed.

The stages from the repeater stage on ran on run top-r12's routed
database at 10 threads (``make top-final-views``):

::

  [INFO FLW-0771] routed at SS: top sinks 445.7 to 518.3 ps (72.7 apart)
  [INFO FLW-0772] round 1: 264 delay buffers at 23.7 ps each, top sinks 483.7 to 518.3 ps (34.6 apart)
  [INFO FLW-0772] round 2: 38 delay buffers at 21.0 ps each, top sinks 487.9 to 518.3 ps (30.5 apart)
  [INFO FLW-0772] round 3: 2 delay buffers at 26.7 ps each, top sinks 488.3 to 518.3 ps (30.0 apart)
  [INFO FLW-0773] 193 points trimmed with 304 delay buffers (BUFx2_ASAP7_75t_L)

The repeater stage again found no partition input over 70 ps. The
detailed route went from 10,191 violations to 1,634, 1,216, 49, 7, 6, 6
and 0 in 48.9 minutes (peak 25.4 GB), with no stop at a pin and no
antenna violation. The ECO read setup WNS +11.2 ps and hold WNS +4.4 ps,
swapped 44 cells for hold and ended at +11.8 ps of hold.
``make top-final-views`` took about 65 minutes from the repeater stage on.

Result
======

The flat routed report (``runs/top-r13-clocks.txt``) passes at every
corner. The new route moved the top's sinks by 2.9 ps at SS against the
trim's own timing (30.0 ps):

=====================================  =====  =====  =====  ==========
core_clk (ps)                          SS     TT     FF     top-r12 SS
=====================================  =====  =====  =====  ==========
Top registers, spread (plan 40)        32.9   30.2   30.5   72.7
Partition pins, spread (plan 20)       19.0   16.1   14.3   16.8
Partition pins, latest (plan 350)      346.4  262.2  214.3  344.3
Every sink, partitions flat (100)      54.0   51.1   50.3   72.7
Latest sink, partitions flat (590)     519.3  393.6  323.5  518.3
Mean of the top registers              500.0  364.1  287.2  483.0
=====================================  =====  =====  =====  ==========

The flow's clock report (``make top-clock-report``) gives the same top
sink spreads with the SRAMs counted, and passes at every corner, so
``bas_top_clocks`` is closed and ``signoff/pending`` is empty. Every sink
now spans the earliest partition sink (465.3 ps) to the latest top
register (519.3 ps) at SS. The trim moved the top's mean sink 17.0 ps
later, so the partition sinks lead it by more than the tree stage's 15 ps.
The partition pins are untouched by the trim, but the new route left
them 19.0 ps apart at SS (16.8 ps in run top-r12), 1.0 ps inside the
plan. The layout picture is ``runs/top-r13.png``.

Sign-off
========

The top's views were copied into the working tree (``make
handoff-update-top``; the abstract is unchanged, the timing views
changed). ``make top-signoff SIGNOFF_ARGS=--record`` gave **SIGNOFF PASS
bas_top** (30 checks); excerpts are in ``runs/top-r13-signoff.txt``.
The partition's sign-off (``make lane-signoff-run SIGNOFF_ARGS=--record``)
ran again on run lane-r8's databases with the tile bench of commit
ef62c8b and gave **SIGNOFF PASS bas_lane** (29 checks) with lane-r8's
figures.

=================================  ==============  ==============
Figure                             top-r12         top-r13
=================================  ==============  ==============
Setup at SS, sign-off              +15.5 ps        +12.5 ps
Hold, sign-off (FF)                +8.7 ps         +8.9 ps
Hold at TT and SS, sign-off        +20.0, +26.8    +20.0, +27.4
Slowest partition input at SS      63.0 ps (flow)  66.4 ps
Static IR drop, VDD and VSS        0.80%, 0.66%    0.80%, 0.66%
Cell area, sign-off                3,981.7 µm²     4,003.8 µm²
Tile power, sign-off (TT)          103.28 mW       103.49 mW
Hold cells (final)                 4,364           4,364
Clock cells, not LVT               0 of 941        0 of 1,245
Flat timing, func (setup SS,       +11.2, +8.6     +16.3, +8.7
hold FF)
=================================  ==============  ==============

The worst setup path is still ``tx_ready`` into ``u_tx_port/tx_data``
(+12.5 ps at ``tx_data[214]``). Its port budget counts from the mean
arrival of the top's registers, which the trim moved later, while the
capture flop's own clock arrives at 459.9 ps in sign-off's report. The
worst hold at FF is still ``apb_pwdata[26]`` into a staging byte
(+8.9 ps). The slowest partition input slew is now sign-off's own figure
(its electrical check), where run top-r12's was read with the flow's
timer. The hold census counts 28,383 cells, 4,364 hold cells and 1,245
clock cells. Scan shift through all 20 chains, the four-state simulation
of both netlists, the targets (SLVT 0.1%) and flat timing in both modes
pass.

Release 1.2
===========

After the commit that records this run (ec21352), ``make signoff
SIGNOFF_ARGS=--release`` ran once more with every stage current. It
ended with status 0 in 67 minutes: SIGNOFF PASS bas_lane (30 checks) and
SIGNOFF PASS bas_top (31 checks) with the release bars, which compare
the figures with ``runs/signoff.csv``, and every project check and routed
report passed. The console output of both sign-offs is in
``runs/release-1.2-bas_lane.txt`` and ``runs/release-1.2-bas_top.txt``.

Not run or not met
==================

- The hold-cell aim of release 1.1 (at most 3,351) is still missed with
  4,364; the trim adds no hold cells and took none away.
- ``make signoff`` was not run from an empty build folder on this
  build; the stages were built from run top-r12's routed database on.
- The partition's routed reports and its layout were not made again; its
  databases are run lane-r8's.
- The trim works at SS only, and at TT and FF its buffers scale with the
  rest of the LVT tree (design review CR-3).
