Run 2026-12-23-slew
===================

Flow of run 2026-12-23-capscale (commit 18ce855) with an incremental ECO
stage, RTL of the freeze commit ae96010, three lanes. Only the ECO was run
again (``make eco THREADS=4`` on the build of run 2026-12-23-capscale, whose
stamps held for every earlier stage), from 18:03 to 18:47 UTC. The place and
grt changes of this run are committed but have not run, because each needs
the flow from placement to the ECO again.

Sign-off's electrical check of run 2026-12-23-capscale read 68 pins over the
slew limit at the slow corner, 7 at typical and 9 at fast::

    place39290/A                            0.60    1.73   -1.13 (VIOLATED)
    wire47572/X                             0.60    1.71   -1.11 (VIOLATED)
    u_tpl_buf[0].u_macro/A_BIST_ADDR[7]     0.38    0.54   -0.16 (VIOLATED)

Tied SRAM inputs
----------------

Every BIST input and every other tied SRAM input has a tie cell and a net of
its own from the place stage on (repair_tie_fanout in flow/ofp/place.tcl), so
no tie net is shared. The tie cells were put in ahead of global placement,
though, which moved them along the crowded edges of the SRAMs. On
3_place.odb, 736 of the 1,363 tied SRAM pins lie more than 20 um from their
tie cell, 387 more than 200 um and 200 more than 400 um. The tie of
u_chan_buf[0] A_BIST_BM[31] (pin at x = 417 um) stood at x = 1,157 um, beside
u_chan_buf[2], so its net ran past the neighbouring macro. On the final
database of that run, 53 of these nets also carry antenna diodes.

The place stage now puts the tie cells in after global placement and the scan
chains, ahead of repair_design and legalization, as the stock flow does. The
ECO puts every tie cell that lies more than 20 um from its one load back on
the load's pin for legalization (return_ties_to_loads in flow/lib/eco.tcl):
1,151 ties moved in this run.

Nets between repair buffers
---------------------------

The ratio of routed to global-route length was measured on the 4,413 nets
that run from one repair buffer (wire, place, rebuffer, load_slew, split,
hold) to another, the global length being the guides' length on 5_1_grt.odb
and the routed length report_wire_length on 5_2_route.odb.

====================  =====  ======  ======  ======  ======  =====
global length         nets   median  p90     p95     p99     max
====================  =====  ======  ======  ======  ======  =====
every net             4,368  1.015   1.146   1.247   1.613   2.980
100 um and more       3,000  1.011   1.068   1.096   1.156   1.418
200 um and more       2,038  1.007   1.036   1.050   1.084   1.418
400 um and more       1,126  1.004   1.023   1.029   1.045   1.418
====================  =====  ======  ======  ======  ======  =====

Over all these nets the router added 1.2% of length. The worst long net,
net43621, was 612 um in the global route and 868 um routed. A wire-bound slew
grows about with the square of the length, so the 99th percentile of the
nets of 100 um and more (1.156) raises it by 34%. The slew margin of the
repair on the global route and of the ECO is therefore 25% in place of 20%,
which covers that percentile. The short nets with larger ratios are
load-bound and are not covered by it.

The SRAM abstracts block Metal1 to Metal3 over the whole macro and Metal4 in
201 rectangles, so the global router sees Metal4 capacity over the west
column that the detailed router may not reach. Layer adjustments by region
over the macros were not tried.

Incremental ECO
---------------

The ECO stage removed every wire and routed the whole design again, which
took an hour and brought new detours each time. It now routes only the
changed nets: global_route -start_incremental follows the fill removal, the
repairs run as before on the finish stage's SPEF, the clock rule goes on the
new clock nets above the leaves, every changed net loses its wire, and
global_route -end_incremental and the detailed router (with its antenna
rounds) follow. split_slow_clock_leaves and delay_early_port_registers are
kept. Cells whose nets are unchanged stay locked during legalization, and the
SRAMs are no longer freed there.

Two mismatches bear on the clock rule. First, a net that gains the rule in
the ECO (a leaf net that now drives a clkleaf or clkport buffer) can keep its
old wire, drawn without the rule, where its pins do not change. The rule is now
put on before the wires are taken off, and every net that gains it is
counted as changed. Second, the global router treats a clock net as a leaf,
routed on the signal layers without the clock layer range, as soon as it
carries one register clock pin (isNonLeafClock), while clock_upper_nets gives
the rule to every net that drives a buffer. On 6_1_fill.odb, 443 of the 1,024
nets with clock_double also drive flops (clknet_1_1__leaf_hclk,
clknet_3_*__leaf_clk_smp and the like). Those nets are routed as leaves with a
double-width rule, which may explain part of the clock routing report's
Metal2 and Metal3 exceptions; that was not checked. Clock-net routing
settings belong to the clock tree and were left as they are.

ECO figures
-----------

The flow's figures are from build/ofp/reports/6_final_*.rpt, the sign-off
figures from ``signoff run signoff/ofp.toml --only electrical --out
build/ofp/so_elec`` on the new final database, and the clock routing figures
from scripts/clock_route_report.tcl. The left column is run
2026-12-23-capscale.

==================================  ======================  ======================
figure                              full route (capscale)   incremental ECO
==================================  ======================  ======================
ECO stage time                      61 min, 8 threads       44 min, 4 threads
nets routed again                   every net               4,056 changed nets
router markers                      0                       0
antenna rounds                      not recorded            1 (27 nets, then 0)
setup WNS, slow (flow)              -0.477 ns               -0.474 ns
hold WNS, fast (flow)               +0.057 ns               -0.008 ns
electrical misses (flow)            79                      142
slew pins over, slow / typ / fast   68 / 7 / 9              139 / 52 / 21
worst slew, slow                    1.727 ns place39290/A   1.628 ns u_cov_buf[1]
                                                            A_DIN[7]
SRAM BIST pins over, fast           up to 0.540 ns          none
clock rule width exceptions         0                       0
clock routing exceptions            985 on 265 nets         1,541 on 309 nets
cells without fill                  83,277                  82,846
==================================  ======================  ======================

The ECO stage ran as follows::

    1151 tie cells put back beside their loads
    7 buffers put in on spread clock leaf nets
    2 buffers put in ahead of early hclk port registers
    [INFO RSZ-0038] Inserted 223 buffers in 255 nets.
    [INFO RSZ-0032] Inserted 874 hold buffers.
    clock_double on 2 new clock nets
    4056 nets changed, 2950 of them lose their wires
    FIGURE router_violations 0

The tied BIST inputs are clean at every corner, and the stage converged in one
pass of the detailed router. Slew got worse, though. The pins over the limit
are SRAM write-data and address inputs that the ECO's own repair buffered.
repair_design on the SPEF gives the nets that it makes no parasitics
(EST-0027, wire-load models), so it sized the new buffers for no wire: the
long-wire buffer wire47550, an sg13g2_buf_1, drives u_rec_buf A_DIN[9] across
a 671 um pin box (1.43 ns at the slow corner). The full-route ECO hid this,
because its repair on the global route's parasitics sized those buffers
again. The next step is to estimate the changed nets from the incremental
global route after -end_incremental, repair them once more with the 25%
margin and route that change incrementally before the detailed route. It has
not been tried.

No clock net above the leaves has a Metal4 or Metal5 shape narrower than the
rule, so the rule was not left open. The clock routing exceptions (Metal2 and
Metal3 shapes and their vias) rose, though: 5_2_route.odb holds 1,065 on 276
nets, the new final database 1,541 on 309. 362 of the 562 nets above the
leaves came out with other shapes than in 5_2_route.odb, far more than the
ECO changed, and 90 of them gained 495 exception shapes (clksplit_43_net 2 to
19, clknet_0_u_tpl_buf[0].read_clk 0 to 12). Why the detailed router redrew
those clock nets, and on Metal2 and Metal3, is open.

Cells inserted after synthesis
------------------------------

scripts/inserted_cells.tcl on the databases of run 2026-12-23-capscale. The
synthesized netlist keeps 56,498 cells and the ten SRAMs; 136,302 fill cells
are not counted.

======================================  =======  ========  ======  ======  ======
cause                                   place    clock     grt     ECO     final
                                                 tree
======================================  =======  ========  ======  ======  ======
slew, capacitance, fanout, long wire    12,683   +62       +352    +269    13,366
setup repair                                     99        +344    +171    614
hold repair                                      1,096     +52     +949    2,097
clock tree and SRAM clock buffers                2,317             +9      2,326
tie cells                               6,317                              6,317
antenna diodes                                             1,586   +228    1,814
port and scan output buffers            235                                235
total                                   19,235   22,809    25,143  26,769  26,769
======================================  =======  ========  ======  ======  ======

Of the electrical repair buffers, 10,571 are the placer's timing-driven
repair (place*), 1,310 long-wire buffers (wire*), 1,139 fanout buffers and
340 load-slew buffers. The scan enable's tree, which repair_design builds
after the enable is freed, takes 1,410 of them (net43208, behind the scan_en
input buffer); no other tree takes more than 134.

The floorplan's distances show in the repair buffers that serve an SRAM. The
west column takes 1,762 (u_cov_buf[0] 548, u_cov_buf[1] 404, u_tpl_buf[0] 342,
u_tpl_buf[1] 261, u_twd_buf 207), the record buffer under the notch 203 and
the four channel buffers of the south row 353 together. Of the 1,814 antenna
diodes, 1,461 are those that the grt stage puts beside SRAM pins and beside
the gates that SRAMs drive, and 1,108 stand in the west column. The tie cells (6,317, of which 1,363 serve SRAM inputs) follow from the netlist's
tied inputs and not from distance.

Not chased
----------

The flow read -0.477 ns of setup after the ECO of run 2026-12-23-capscale,
where sign-off read -0.289 ns on the same database. That difference is being
worked on separately and was not looked into here.
