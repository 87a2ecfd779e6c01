Runs
====

One row per run of the flow. Slack is clk_core setup at the slow corner in
func with the 1.134 late derate. Hold is the fast-corner WNS after the tree.
Overflow is the global router's total (a one-iteration diagnostic in the
trial). DRC counts the kit deck's errors under sign-off. Figures of the routed
run are sign-off's. A blank field means that the stage giving it has not run.

==========================  =======  =====  ========  ========  ========  =====  ========  ===  ==============
run                         commit   lanes  stage     WNS (ns)  TNS (ns)  hold   overflow  DRC  instances
==========================  =======  =====  ========  ========  ========  =====  ========  ===  ==============
2026-12-22-place-lanes4     957e917  4      place     -2.17     -197.8                          58,980 synth
2026-12-22-place-lanes3     ae96010  3      place     -0.29     -0.74                           56,523 synth
2026-12-22-cts-grt-trial    3e10279  3      grt       -0.15     -0.22     -0.31  17,761              56,523 synth
2026-12-23-routed           d68c415  3      signoff   -0.242    -0.70     +0.06  0         246  56,513 synth
2026-12-23-reroute          10dfb12  3      signoff   -0.295    -0.67     +0.07  0         0    56,513 synth
2026-12-23-capscale         18ce855  3      signoff   -0.289    -0.44     +0.07  0         0    56,513 synth
2026-12-23-clock            037dace  3      grt       -0.982              +0.04  0              56,513 synth
2026-12-23-slew             a36ed11  3      eco       -0.474              -0.01  0              56,513 synth
2026-12-23-closure r1       1a4b58c  3      signoff   +0.263    0.00      +0.02  0         211  56,570 synth
2026-12-23-closure r2       361c73f  3      signoff   +0.241    0.00      +0.09  0         0    56,570 synth
2026-12-24-release          39ce6cf  3      signoff   +0.197    0.00      +0.09  0         0    56,570 synth
2026-12-24-detour           89ebb16  3      signoff   +0.197    0.00      +0.09  0         0    56,570 synth
2026-12-24-clockfirst       9192d91  3      grt       -0.316    -13.0     +0.05  0              56,570 synth
2026-12-24-clockheld        41ff0d7  3      grt       -0.316    -13.1     +0.05  0              56,570 synth
2026-12-25-repair           64c54d6  3      finish    -0.303    -0.39     -0.00  0              56,891 synth
2026-12-25-held             6c7ea62  3      signoff   +0.122    0.00      +0.08  0         0    56,891 synth
2026-12-26-tieodd           db4254f  3      signoff   +0.112    0.00      +0.10  0         0    57,603 synth
==========================  =======  =====  ========  ========  ========  =====  ========  ===  ==============

Runs 2026-12-24-clockfirst and 2026-12-24-clockheld give the end of the global
route stage's repair (setup WNS and TNS, hold WNS over both corners), which
the stage's own report after the repair does not match (+0.767 ns setup and
-0.559 ns hold at the slow corner in run 2026-12-24-clockheld); neither run
reached the ECO or sign-off (runs/2026-12-24-clockfirst.rst,
runs/2026-12-24-clockheld.rst).

Run 2026-12-25-repair gives the finish stage's extracted figures (setup WNS
and TNS, hold WNS over both corners, -0.001 ns at the fast corner); its ECO
stopped in the probe round, and it reached neither a final database nor
sign-off (runs/2026-12-25-repair.rst).

Run 2026-12-25-held gives sign-off's figures of release 1.2 (hold +0.075 ns
at the fast corner); sign-off ended SIGNOFF OPEN on the size
(runs/2026-12-25-held.rst).

Run 2026-12-26-tieodd gives sign-off's figures of release 1.3, the layout
of the tie rounding (hold +0.097 ns at the fast corner); sign-off ended
SIGNOFF OPEN on the size (runs/2026-12-26-tieodd.rst).
