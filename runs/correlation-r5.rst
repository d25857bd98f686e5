.. ------------------------------------------------------------------
.. correlation-r5.rst : Flow timer against sign-off, runs top-r5, lane-r3
.. ------------------------------------------------------------------

=====================================================
Run record: timer correlation on runs top-r5, lane-r3
=====================================================

The flow's timer and sign-off's were compared on the stage databases of
release 1.0 (runs lane-r3 and top-r5, built at commit 5cb3f39), to derive
the repair margins of release 1.1 (specification, section 3.6). The flow's
figures come from OpenSTA in OpenROAD with the flow's libraries and the
parasitics that the flow uses at each stage, one thread a session.
Sign-off's come from its own outputs of the final databases and from the
sign-off command run unchanged, with ``--only slack``, on a scratch copy of
the checkout pointed at the routed database before the ECO.

Three differences in the release 1.0 records had no explanation. Each was
traced to its cause.

- The clock ECO read every core_clk arrival 25.7 to 32.1 ps later than
  sign-off. It read ``arrival_max_rise``, the late arrival with the 5%
  derate, where sign-off takes the mid-point of early and late. The
  mid-point matches sign-off to 0.0 ps at every one of 4,148 sinks; about
  22.7 ps of the offset is the derate and 6.5 ps the early and late slew.
- Global route's repair left -29.6 ps at ``u_lane7/scan_in[1]``. The
  global-route estimate takes the last net of that path at 48.9 fF and
  about 12.4 kOhm, extraction at 29.5 fF and 8.6 kOhm, so the wire reads
  237 ps against 117 ps. The routed path has +208.3 ps at sign-off.
- The partition ECO printed -1059.5 ps of setup. This was a stale worst
  slack after ``swapMaster``; the endpoint it named had +37.0 ps, and a
  full update reads +19.5 ps.

On the routed databases the two timers agree once the flow reads the SPEF
before the constraints (the port budgets take their reference pins when
the constraints are read): top FF hold within 0.7 ps, setup within 2.1 ps.
Two settings differ by design. The kit's ICG view stops a gated clock with
SE high, so the flow leaves registers behind clock gates untimed in shift
mode (partition shift FF hold 11.9 ps in the flow, 7.4 ps at sign-off), and
the flow runs no recovery checks. Neither affects the flow's own repairs,
which leave scan_en free.

Worst slack in ps, func mode (flow = flow's timer with the stage's
parasitics; sign-off cannot time an unrouted database):

==========  ============  ========  =======  =======  =======  =======  =======  =======
Level       Database      Timer     SS set   SS hold  TT set   TT hold  FF set   FF hold
==========  ============  ========  =======  =======  =======  =======  =======  =======
top         placement     flow      69.2     38.3     169.0    18.4     231.4    -1.4
top         tree          flow      21.2     23.0     141.5    -5.1     200.5    -30.7
top         global route  flow      -24.1    39.0     99.3     36.2     166.4    29.6
top         routed        flow      -39.3    12.1     121.9    6.6      194.0    4.5
top         routed        sign-off  -38.5    12.1     122.1    6.6      193.6    4.5
top         final         flow      26.4     12.1     148.5    6.6      207.0    4.5
top         final         sign-off  28.5     12.1     147.5    6.6      207.0    4.5
lane        placement     flow      26.7     27.7     92.8     0.9      129.2    -14.6
lane        tree          flow      9.1      6.8      95.4     -13.8    130.4    -25.0
lane        global route  flow      12.0     40.5     89.4     24.4     124.1    12.8
lane        final         flow      18.0     37.2     93.3     21.6     127.3    7.4
lane        final         sign-off  18.0     37.2     94.6     21.6     128.0    7.4
==========  ============  ========  =======  =======  =======  =======  =======  =======

"Routed" is the top's database before its ECO stages, which sign-off
fails at -38.5 ps on 47 tx_ready endpoints; the clock ECO of release 1.0
recovered them. The flow times no TT corner; its TT figures come from the
same sessions with a typical corner added. Endpoint by endpoint, the
differences that set the margins are in the specification's table
(section 3.6): global route reads top FF hold within 18.6 ps on 95% of the
endpoints under 50 ps and at most 44.5 ps better on the long port wires
into the partitions, TT hold up to 52.9 ps better, and setup up to 37.0 ps
better on the tx_ready paths.

Not examined: why a fresh session on the top's tree database reads FF hold
-30.7 ps on 76 APB endpoints where the tree's repair ended at +15 ps. Some
probe sessions on the top's final database read a 506 fF pin capacitance
on the partition's lane_clk pin and -642.6 ps of hold; those sessions ran
while the partition views of the reference build folder had been
overwritten by stand-in views from a placed database, so that finding is
not relied on. The table's figures come from sessions run before the views
were overwritten or after they were written again from the final database.
