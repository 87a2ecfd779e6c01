Run 2026-12-23-clock
====================

Clock stage, global and detailed route of the flow of commit 037dace on the placed
database of run 2026-12-23-capscale (RTL of the freeze commit ae96010, three
lanes), built with ``make cts grt THREADS=4`` (cts 5 minutes, grt 27). ``make
route THREADS=4`` was stopped after 29 minutes, still in its second
iteration (24,809 markers after the first), so the clock routing report was
not run on this run's wires. It works on three clock
items that run 2026-12-23-capscale left open: the clock-pin slew at the
typical corner, the hclk port skew and the clock routing report. The finish,
ECO and sign-off stages were not run.

Clock-pin slew
--------------

Sign-off read 155.7 ps against 150 ps at the typical corner on four lane-2
flops. The same four pins read 157.2 ps on final.odb with final.spef in an
own typical-corner session, and 143.1 ps on the estimate of 4_cts.odb:

::

   142.3 ps u_lane_array.g_lane[2].u_lane.p_re[0]$_DFF_P_/CLK  drv clkiso_8/X  sg13g2_buf_4  fanout 5  bbox 109x517 um

The tree builder hangs these flops on a net that also feeds further stages.
isolate_clock_sinks gave all sinks of such a net one sg13g2_buf_4 at the
centre of their box, which here spanned 517 um. The sinks are now gathered
into clusters of at most 8 within a 100 um square, each with a sg13g2_buf_8,
and every leaf net whose sinks do not fit one such cluster is split the same
way (split_wide_clock_leaves, for all three clocks). The worst estimated
slew at the typical corner fell to 80.8 ps, on a gated hclk leaf.

hclk port skew
--------------

Every one of the 89 hclk registers is on a port path. Ten of them hang on
the two nets below the hclk root and arrive at 0.751 ns (estimate, slow
corner with the aging derate), while those behind the three clock gates
arrive at 1.41 to 1.63 ns, so the earliest port register lay 0.662 ns from
the mean of 1.413 ns. The clock stage balanced only clk_core. hclk now gets
the same two steps: its mixed nets get clustered sink buffers, and its
branches are delayed to within 0.25 ns of the latest sink. The hclk
registers then arrive at 1.470 to 1.734 ns, and the worst port register lies
0.147 ns from the mean.

Clock routing exceptions
------------------------

The report on 5_2_route.odb of run 2026-12-23-capscale counts 1,065
exception shapes on 567 nets above the leaf level (985 on its final.odb).
The global route keeps these nets on Metal4 and Metal5: of their guides on
Metal2 and Metal3, only 12 reach beyond one routing cell, on one net. The
exceptions therefore lie inside the pin-access guides, which cover a whole
7.2 um routing cell, where the detailed router jogs on Metal2 or Metal3
from the pin to its Metal4 landing.

Of the 744 exception shapes whose nets could be traced (brackets in the
remaining net names), the classes are:

===================================  ======  =====================================
class                                shapes  cell at the pin
===================================  ======  =====================================
pin or shape within 3 um of a        224     sg13g2_buf_16 input 139, others 85
TopMetal1 stripe
jog between two pins of one net      27      chained delay stages, gates
Metal4 landing beside the pin        493     sg13g2_buf_16 input 364, sg13g2_buf_2
                                             65, gates 27, others 37
===================================  ======  =====================================

By layer, 404 are Metal2 and Metal3 segments (109 and 295) and 340 are
vias; most segments are 2 to 8 um long. Zoomed pictures of the routed
database show the three causes. Under a stripe, the via stacks of the rails
fill Metal2 to Metal5 every row over the stripe's 6 um, so no Metal4 wire can
pass and a pin there reaches Metal4 beside the column by a Metal3 jog. Beside
the pin of a leaf buffer, the Metal4 track right above it is taken by a
signal net, and the double-width wire, which needs about three tracks, lands
a few microns off. Two chained delay stages that stand close are joined
directly on Metal3.

The clock stage now moves every stage above the leaf level (2,448 cells, of
which 623 stood within 2 um of a stripe) clear of the stripes by 2 um, and
gives each two free sites on both sides for the legalization that follows.
This addresses the first class. The other two are left to the router.

A first global route also cut the Metal4 capacity of the routing cells at
the 3,239 pins of these nets (set_global_routing_region_adjustment, 0.6), so
that signal nets would leave the clock nets room for a straight stack. The
router reported 26 underflows (GRT-0114, ``cap, reducedCap: 0, 65533``) on
cells whose Metal4 capacity the SRAMs had already taken to zero, and its
Metal4 resources rose to 1,787,415 against 717,288 before derating. The run
was stopped in its congestion iterations, and the reservation was taken out.
A version that leaves out every pin within a routing cell of a macro or an
obstruction was not tried.

Figures
-------

Estimates at the clock stage are from 4_cts.odb (scripts/clock_report.tcl,
and own sessions for the typical corner's clock-pin slew and the hclk port
skew as sign-off computes it).

==================================  ==================  ==================
figure                              run capscale        this run
==================================  ==================  ==================
clk_core skew, estimate             0.515 ns            0.494 ns
clk_core insertion, estimate        2.224 ns            2.158 ns
clock-pin slew, typical, estimate   143.1 ps            80.8 ps
hclk port skew, slow, estimate      0.662 ns            0.147 ns
clk_smp port skew, slow, estimate   0.829 ns            0.881 ns
setup after the tree's repair       -0.721 ns           -0.589 ns
fast hold after the tree's repair   +0.033 ns           +0.015 ns
clock nets given clock_double       1,024               1,173
global route overflow, markers      0, 46               0, 31
setup before the grt repair         -1.212 ns           -1.318 ns
setup after the grt repair          -0.790 ns           -0.982 ns
fast hold after the grt repair      +0.018 ns           +0.044 ns
trunk pins under a stripe           217 of 2,472        59 of 3,217
trunk pins within 3 um of a stripe  390                 390
==================================  ==================  ==================

The capscale figures of the clock stage and global route are those of its
stage logs. The 4_cts.odb figures of this run are unchanged on 5_1_grt.odb
(placement estimates): skew 0.492 ns, insertion 2.158 ns, typical clock-pin
slew 80.8 ps, hclk port skew 0.146 ns. The stripe counts are taken on
5_2_route.odb of run capscale and on 5_1_grt.odb of this run.

The worst setup path after the grt repair is the one known from run
capscale, u_fft_addr.cycle[5] to u_bfp.inv_pending[0] (about 30 logic
levels). Its launch clock passes a delay stage (clkbal_274) that its capture
clock does not, and the path reads 0.19 ns worse than in run capscale. It was
not traced further.

Not checked
-----------

The clock routing report was not run on a route of this flow, so the effect
of the stripe clearance and the padding on its 1,065 exception shapes is not
known, and the detailed route may be slower with the padding. Sign-off was
not run, and the typical-corner slew and the port skew are own
readings at the clock stage and at global route, not extracted figures. The
clock and placement changes also reach the finish and ECO stages, which were
not run. On the estimates of 5_1_grt.odb the worst clock-pin slew at the slow corner
is 101 ps and the worst hclk port register lies 0.146 ns from the mean, so the
two clock steps of the ECO (split_slow_clock_leaves at 0.12 ns,
delay_early_port_registers at 0.5 ns) would not act. This was not checked on
extracted wires.
