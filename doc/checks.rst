Checks
======

Four scripts cover the targets that the signoff command does not measure: the
state of the control outputs after reset, the scan chains, and the insertion
delay, skew and routing of the clock tree. Each script exits with 0 only when
its check passes. It exits with 1 when the check fails and also when it cannot
run, which includes a missing tool, input file or report section, an output
line that it cannot parse, a crash and a time-out. Scratch files and reports
are written under build/checks/. A fifth script, scripts/sram_paths.tcl,
reports the SRAM paths of a routed database, and a sixth,
scripts/router_check.py, the detailed router's own markers.

================================  ====================================  ==================================
script                            input                                 result lines
================================  ====================================  ==================================
scripts/reset_4state.sh           RTL of design.json, case workload     ``reset_4state: PASS``
scripts/scan_shift.sh             build/ofp/3_place.odb or a netlist    ``scan_shift: PASS``
scripts/clock_report.tcl          database after the clock tree         ``FIGURE clock_insertion_ns``,
                                                                        ``FIGURE clock_skew_ns``
scripts/clock_route_report.tcl    routed database                       ``FIGURE clock_route_exceptions``
scripts/sram_paths.tcl            routed database and its SPEF          ``FIGURE sram_KIND_CORNER_ns``
================================  ====================================  ==================================

scripts/sram_paths.tcl is a report, not a check: it exits with 1 only when it
cannot run (a missing input, an unknown corner, an SRAM with no path of a
kind), which was seen on a missing SPEF and on CORNER=typ, and never on a
slack.

Four-state reset
----------------

``scripts/reset_4state.sh [RTL_DIR]`` simulates the RTL in Icarus Verilog
(``-g2012 -DFUNCTIONAL``) with the testbench tb/ofp_reset_tb.sv, the kit's
cell models (only the clock gate sg13g2_slgcp_1 is used) and the kit's
functional SRAM models. The design files are those of design.json, or every
.sv file in RTL_DIR when it is given.

Every register and memory word starts unknown, and so does every input. At
3 ns the three resets are asserted and the other inputs take their idle
values (scan_en and scan_mode 0, evt_ready 1). Each reset is held for at least
400 ns and is released 0.1 ns after a rising edge of its own clock. The clocks
run at 8.70, 20 and 50 ns with unrelated phases. The testbench then writes all
five tables of case workload and its four registers over AHB (4,224 table writes),
sets CTRL.ENABLE, sends record 0 on the sample link and waits for the first
result.

=============================  ==============================================
signal                         pass rule
=============================  ==============================================
ahb_hreadyout, ahb_hresp       0 or 1 at every rising hclk edge from the
                               assertion of the resets on
evt_valid, scan_out[7:0]       0 or 1 at every rising clk_core edge from the
                               assertion of the resets on
evt_data                       no bit unknown in either beat of the first
                               event, and both beats equal to the first
                               result of expected.hex
every AHB write                OKAY within 1,000 hclk cycles
RTL assertions                 no message after the release of the resets
=============================  ==============================================

The run must end with ``RESET4 PASS`` within 2.5 ms of simulated time and
300 s of run time. RTL assertions that fire before the release are counted and
printed but do not fail the run, because their operands are unknown until the
resets have cleared the pipelines. Note that an RTL ``if`` on an unknown
condition takes its else branch in simulation, so this check can miss an
unknown that a netlist simulation would show.

Icarus 13 rejects two forms that Verilator accepts: an assignment to a whole
unpacked array, and an enum variable assigned a conditional between two enum
constants without a cast. The RTL must avoid both, or this check fails at
compilation.

==========================================  ========================================================
input                                       result
==========================================  ========================================================
RTL with the two forms above rewritten      pass, first event at 848.3 us, 42,415 hclk and 97,507
                                            clk_core edges checked, 11 s
the same with the reset of evt_valid        fail, ``RESET4 FAIL at 4.350 ns: evt_valid x`` and 47
removed from ofp_evt_out                    more edges
the same without the Z(0) write of the      fail, beat 0 of the first event is
bin stage                                   ``0000xxxxxxxxxxxx``, and beat 1 has unknown bits too
==========================================  ========================================================

Scan shift
----------

``scripts/scan_shift.sh [DATABASE.odb | NETLIST.v]`` checks every scan chain
of a scan-inserted netlist, by default the one in build/ofp/3_place.odb. A
database is first written out as Verilog by openroad (tests/scan/write_netlist.tcl).

The chains are traced in the netlist by tests/scan/trace_chains.tcl. The walk
starts at scan_out[i] and goes back through buffers, delay cells and inverters
to a scan flop, which is any cell with the Liberty pins SCD (test_scan_in) and
SCE (test_scan_enable), and continues from its SCD pin until it reaches
scan_in[i]. An inverter or a chain taken from Q_N inverts the expected data.
Any other cell on the way fails the trace. The trace also requires:

- every flop of chains 0 to 5 is clocked from clk_core, of chain 6 from hclk
  and of chain 7 from clk_smp, traced back through buffers, inverters and
  clock gates,
- no flop lies on two chains,
- every scan flop of the netlist lies on a chain.

The cell models are written by Yosys from the kit's Liberty (read_liberty of
sg13g2_stdcell_typ_1p20V_25C.lib), and tests/scan/clock_gates.v adds
sg13g2_lgcp_1 and sg13g2_slgcp_1, which Liberty does not describe. These
models are used instead of the kit's Verilog models, because the kit's flops
are UDPs that update in the active region, so in zero-delay simulation a flop
behind a clock gate or buffer takes the new value of its neighbour and a bit
is lost. The SRAMs use the kit's functional models, and their enables are held
off by scan_mode.

The testbench tests/scan/ofp_scan_tb.sv holds scan_en, scan_mode and the three
resets at 1 and drives all three clocks from one 40 ns clock. Data inputs are
left unconnected, because in shift no flop takes its D input. Each chain
receives a stream of 68 bits: a marker 1110 followed by 0011 repeated. Odd
chains receive it inverted, so that two shorted neighbours differ. scan_in
changes and scan_out is sampled on the falling edge. A chain passes when the
stream appears at its scan_out exactly once, after exactly the traced number
of shifts. The flops start unknown, so nothing can match before the stream
arrives. The run must end with ``SCAN PASS``.

scan_mode stays 1 for the whole run, and the chip enable A_MEN of every one of
the ten macros must be 0 at every rising clock edge, because the Interface
chapter (Modes) holds the SRAM enables off in shift. The pins are read by
hierarchical reference to the netlist's macro instances (``\u_rec_buf.u_macro``
and the others). An enable that is 1 or unknown fails the run.

``scripts/scan_shift.sh --capture`` (``make scan_capture`` on the placed
database) adds four capture cycles after the shift. Before each, the chains
are filled with zeros, ones, alternating bits or random bits, and then scan_en
is 0 for one cycle while scan_mode stays 1. The enables must stay off in that
capture cycle too, which holds because every SRAM wrapper gates its macro
enable with scan_mode. CI runs this check.

=================================================  ======================================================
input                                              result
=================================================  ======================================================
build/ofp/3_place.odb                              pass, chains of 876, 877, 877, 877, 877, 877, 89 and
                                                   542 flops, 5,892 scan flops, 26 s
its netlist with SCE of one hclk flop tied to 0    fail, ``chain 6: pattern after 87 shifts (1 hits),
                                                   netlist length 89``
a development database with 1,489 scan flops,      fail at the trace, ``chain 6: 95 flops`` and
one SCD pin moved to skip a flop                   ``1488 flops on chains, but the netlist holds 1489``
the same with SCE of one flop tied to 0            fail, ``the pattern never reached scan_out[6]``
a placed database whose SRAM wrappers gate the     pass, chains of 859 and 860 flops on clk_core, 89 and
enables with scan_en alone, 5,788 scan flops,      542, enables checked at 936 edges, none on
with the SRAM enable check
the same netlist with ``--capture``                fail, ``SRAM enables 1111100000 at 106380.0 ns with
                                                   scan_mode 1 and scan_en 0`` after the zero fill (record
                                                   buffer and the four channel buffers), the same after
                                                   the ones fill, ``0111100000`` after the alternating
                                                   fill, none after the random fill
final netlist of release 1.1, with ``--capture``   pass, chains of 865 and 866 flops on clk_core, 89 and
                                                   542, no SRAM enable at 1 on 4,414 edges
final netlist of release 1.2, with ``--capture``   pass, chains of 867 and 868 flops on clk_core, 89 and
                                                   542, no SRAM enable at 1 on 4,424 edges
final netlist of release 1.3, with ``--capture``   pass, chains of 869 flops on clk_core, 89 and 542, no
                                                   SRAM enable at 1 on 4,429 edges
=================================================  ======================================================

Clock insertion and skew
------------------------

``DATABASE=FILE.odb [SPEF=FILE] [KIT_DIR=DIR] [REPORT=FILE] openroad
-no_init -exit scripts/clock_report.tcl`` reports the clk_core tree of a database after
clock tree synthesis (build/ofp/4_cts.odb or later). It reads the graded slow
Liberty and the SRAM slow views from build/ofp/kit (made by ``make kit``) or
KIT_DIR, and
every SRAM master in the database must have its view. It then reads
constraints/ofp_func.sdc with SIGNOFF_MODE func, SIGNOFF_CORNER
slow_1p08V_125C and SIGNOFF_ROLE slow, so the late derate of 1.134 applies,
and sets every clock propagated. Parasitics come from the SPEF when one is
given, and are otherwise estimated from placement with the platform's layer
and wire resistance and capacitance and flow/ofp/clock_rc.tcl. Either way the
capacitance carries the slow corner's scale of 1.12, as the flow and sign-off
apply it (doc/routing.rst).

The sinks are the clock pins of every register clocked on the rising edge of
clk_core, which includes the flops and the SRAM clock pins (A_CLK) but not the
clock gates. A falling-edge sink fails the check. The latency of a sink is its
late rising arrival less the arrival at the clk_core port net, taken as the
earliest arrival at a pin on that net. This removes the delay of the
sg13g2_buf_4 that the SDC places in front of every input (about 0.24 ns), which is
outside the block. report_clock_skew is not used, because on IHP it reads more
than the spread of the arrivals.

========================  ========================================  =======
figure                    definition                                limit
========================  ========================================  =======
clock_insertion_ns        largest sink latency                      3.0 ns
clock_skew_ns             largest less smallest sink latency        0.6 ns
========================  ========================================  =======

The script prints a table with one row for the registers and one for each
SRAM clock pin, writes the latency of every sink to
build/checks/clock_report.rpt (or REPORT), and fails when either figure is
over its limit.

No database of the flow's own clock tree existed when the script was written.
It was run on trees built in scratch sessions with clock_tree_synthesis and
estimated parasitics.

=========================================  ===============  ==========  ========
tree                                       insertion (ns)   skew (ns)   result
=========================================  ===============  ==========  ========
development database, 1,339 sinks,         2.444            0.524       pass
buf_8 and buf_16, 150 um, balanced levels
the same database, buf_4 to buf_16,        2.846            0.687       fail
100 um
build/ofp/3_place.odb, 5,271 sinks,        3.649            0.670       fail
settings of the first row
=========================================  ===============  ==========  ========

In the last tree the SRAM clock pins arrive at 3.39 to 3.65 ns and the
registers at 2.98 to 3.50 ns, because the stock tree builder does not take the
SRAM clock pins off the tree.

Clock routing
-------------

``DATABASE=FILE.odb [REPORT=FILE] [CLOCK_PORTS=ports] openroad -no_init -exit
scripts/clock_route_report.tcl`` lists the routing of every clock net above
the leaf level of a routed database.

The clock network is traced forward from the ports clk_core, hclk and clk_smp
(or CLOCK_PORTS). A buffer, delay cell or inverter passes the clock from its
input A to its output, and a clock gate passes it from CLK to GCLK. Every
other load is a sink. A clock net is above the leaf level when at least one of
its loads is a buffer, delay cell, inverter or clock gate and none is a sink.
A net that drives a sink is the net of a leaf buffer, and is not checked even
where it also drives a clock stage, as some gated trees hang a clock gate or
a buffer beside their flops. A stage whose output is unconnected is one of the
tree builder's dummy loads and is left out. This follows the global router,
which gives the clock layers only to clock nets without a register clock pin.

A shape is pin access when it is a segment on Metal1, Metal2 or Metal3, or a
via whose lower layer is one of them, and its whole bounding box lies within
2.0 um of the bounding box of a pin of the same net (an instance pin or a
port). Every shape and net of the checked nets is counted as follows.

==========================================================  ==============
item                                                        counted as
==========================================================  ==============
segment on Metal4 or Metal5, width at least 0.40 um         ok
segment on Metal4 or Metal5, narrower than 0.40 um          exception
via whose lower layer is Metal4 or Metal5                   ok
segment or via on Metal1 to Metal3 that is pin access       pin access
any other segment or via                                    exception
net without a non-default rule                              exception
non-default rule without a Metal4 or Metal5 entry, or with  exception
spacing under 0.42 um on either
net without wiring                                          exception
==========================================================  ==============

The widths and spacings are twice the layer values of the technology LEF
(0.20 and 0.21 um on Metal4 and Metal5). The width of a segment is the shorter
side of its rectangle. The table of every shape (net, layer, width, length,
position and status) goes to build/checks/clock_route_report.rpt (or REPORT),
the first 20 exceptions are printed, and the check fails unless
``FIGURE clock_route_exceptions`` is 0. A database with no wiring on these
nets fails.

No routed database of the flow existed when the script was written. It was
run on ofp_async_fifo alone (about 1,050 cells), placed, given a clock tree,
a non-default rule of 0.40 um width and 0.42 um spacing on Metal4 and Metal5
for every net above the leaf level, clock layers Metal4 to Metal5, and
routed.

=======================================================  ===========================
database                                                 result
=======================================================  ===========================
routed piece                                             104 nets, 2,446 shapes,
                                                         1,313 pin access,
                                                         501 exceptions, fail
the same with an 8 um Metal3 segment and an 8 um         503 exceptions, fail, both
Metal4 segment of 0.20 um width added to a net that      planted shapes listed
had none
=======================================================  ===========================

Every Metal4 and Metal5 segment of the piece had the double width. The 501
exceptions are Metal2 and Metal3 segments of up to 41 um with their vias. The
global router's guides on the lower layers cover a whole routing cell around
each pin, and the detailed router used them, so the clock layer setting alone
does not reach zero exceptions.

SRAM paths
----------

``DATABASE=FILE.odb SPEF=FILE CORNER=slow|fast [KIT_DIR=DIR] [REPORT=FILE]
openroad -no_init -exit scripts/sram_paths.tcl`` times a routed database in
func at one corner (constraints/ofp_func.sdc with the corner's role, the
graded Liberty and SRAM views of build/ofp/kit, the flow's nominal SPEF read
with the corner's capacitance scale). For each SRAM it prints the worst path
of four kinds with its slack and its two ends: read_setup and read_hold from
the clock pin A_CLK through A_DOUT to the read registers, and input_setup and
input_hold into every other input pin. ``make signoff`` writes it for the slow
and the fast corner to build/ofp/reports/sram_paths_CORNER.rpt.

Router markers
--------------

``python3 scripts/router_check.py DATABASE.odb OUTDIR [THREADS]`` runs the
detailed router's own design-rule check (drt::check_drc, on the LEF rules)
on a routed database and counts its markers by rule, layer and kind of net,
and those between different nets. It is a report, not a check, and not
sign-off's drc: it exits with 1 only when it cannot run (OpenROAD fails, no
report, a marker it cannot read), which was seen on a missing database and
on a report with one bounding box removed.

Analyses of the final database
------------------------------

``make analyses`` runs scripts/analyses.sh, which writes short excerpts of
the reports above and of two more into build/ofp/analyses/, with the full
reports and logs under logs/ there. Power and IR drop are not computed again.
They are read from report.json of a sign-off run (SIGNOFF_DIR, by default
build/ofp/signoff of ``make signoff``), which must hold the power and ir
checks and must have read the same final.odb. Otherwise the script stops at
once with exit status 1.

==================  =========================================================
file                contents
==================  =========================================================
power_ir.txt        power and ir items, notes and figures of the sign-off run
clock_route.txt     summary and the first exception shapes of
                    scripts/clock_route_report.tcl
clock.txt           insertion and skew of scripts/clock_report.tcl
sram_paths_*.txt    scripts/sram_paths.tcl at the slow and the fast corner
named_paths.txt     worst setup path of the best-lag loop and of each butterfly
                    stage, and the full lag loop path
scan_shift.txt      chain lengths and result of scripts/scan_shift.sh
==================  =========================================================

scripts/named_paths.tcl times final.odb at slow_1p08V_125C in func, with the
1.134 late derate and the slow SPEF of the hand-off (``*C_UNIT 1.12 PF``),
which it refuses at any other unit. The lag loop runs from u_lag.best_chi2 to
u_lag.best_chi2, best_lag and best_empty. The butterfly of lane 0 is followed
stage by stage, from the channel buffers' read registers (u_chan_buf[c].rdata)
to the operand registers (mul_x, mul_y, a_hold), to the first multiply stage
(m1, part), to the product and sum registers (p, sum), to the results (top,
bot) and to the A_DIN pins of the channel buffers. A stage without a path
fails.

The script stopped with ``no usable power and ir checks`` when SIGNOFF_DIR
named a run of ``signoff run --only rebuilt``.
