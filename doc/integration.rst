Integration
===========

The ofp block is delivered to the chip as a flat hard macro on IHP SG13G2,
with ten SRAMs inside, an L-shaped outline and three asynchronous clocks. The
northeast notch of its bounding box belongs to the chip's front-end
deserializer and trigger block. The hand-off views are listed in the Hand-off
views chapter, and the long-life grade applies to every timing figure.

The figures in this chapter come from the final database and the sign-off
of run 2026-12-26-tieodd (sign-off of the build of commit db4254f, RTL of
the freeze commit 7608132 with the repairs after freeze), whose views are
those of release 1.3 (doc/release.rst).

Outline
-------

Coordinates are in um, with the origin at the southwest corner of the die.
The LEF abstract gives the same values.

=====================  ======================================================
item                   value
=====================  ======================================================
bounding box (SIZE)    2,534.40 by 1,806.84
die polygon            (0, 0) (2534.40, 0) (2534.40, 1084.86) (1520.64, 1084.86)
                       (1520.64, 1806.84) (0, 1806.84)
notch                  x 1,520.64 to 2,534.40, y 1,084.86 to 1,806.84
                       (1,013.76 by 721.98)
inner corner           (1520.64, 1084.86)
south arm              x 0 to 2,534.40, y 0 to 1,084.86
west arm               x 0 to 1,520.64, y 1,084.86 to 1,806.84
core margin            10.08 at the west and east, 11.34 at the south and north
=====================  ======================================================

Nothing of ofp lies in the notch on any layer. Signals route inside the
block on Metal1 to Metal5 and its supply grid ends on TopMetal1. The block
uses no TopMetal2, so the chip may route TopMetal2 over the whole L. The chip
must not route on TopMetal1 or below inside the L.

Abstract
--------

The LEF is a MACRO of CLASS BLOCK. Its SIZE is the bounding box, so a tool
that reads only SIZE reserves the notch as well. The L is described by its
obstructions.

===========================  =============================================
layer                        obstruction
===========================  =============================================
Metal1 to Metal5, TopMetal1  the south arm and the west arm
TopMetal2                    none
OVERLAP                      the south arm and the west arm
===========================  =============================================

To place the front-end block in the notch, the chip floorplan must take the
macro's shape from the OVERLAP rectangles (or from the obstructions), not
from SIZE, and must allow the two instances' bounding boxes to overlap. A
placement blockage over the L alone, drawn by the chip's own script from the
coordinates above, serves where the placer ignores OVERLAP. The notch carries
no obstruction and no pin of ofp, so the chip router treats it as free.

The supply pins lie under the TopMetal1 obstruction. Whether a chip router
connects to pins that their own macro's obstruction covers depends on the
router. This has not been tried with the block, and the TopVia2 landings on
the pins may have to be drawn by the chip's power grid script.

Pins
----

Every signal pin is a rectangle of 0.72 by 0.2 um that touches the die edge,
except clk_smp, which is 2.0 by 0.2 um from the same edge.
Pins on the west edge and on the notch's west edge are on Metal3, the others
on Metal2. Positions are pin centres, from build/ofp/handoff/ofp_pins.txt,
which lists every pin. Along each edge a bus runs from bit 0 upward, west to
east or south to north.

===========  =========================================  ========  ================================
edge         pins, in order                             layer     position
===========  =========================================  ========  ================================
west         scan_mode, scan_en, scan_in[7:0],          Metal3    x 0, y 842.94 to 1,042.86
             scan_out[7:0]
west         hresetn, hclk, ahb_hsel, ahb_htrans[1:0],  Metal3    x 0, y 1,481.76 to 1,672.86
             ahb_hwrite, ahb_hsize[2:0], ahb_hready,
             ahb_haddr[15:0], ahb_hwdata[31:0],
             ahb_hrdata[31:0], ahb_hreadyout,
             ahb_hresp
south        clk_core, rst_core_n                       Metal2    y 0, x 939.36 and 948.96
south        evt_ready, evt_valid, evt_data[63:0]       Metal2    y 0, x 1,935.36 to 2,496.96
notch south  clk_smp, rst_smp_n, smp_valid, smp_start,  Metal2    y 1,084.86, x 1,541.28 to
             smp_data[31:0]                                       1,574.88
notch west   smp_data[63:32]                            Metal3    x 1,520.64, y 1,105.44 to
                                                                  1,131.48
===========  =========================================  ========  ================================

The west groups sit at the mouths of the channels between the SRAMs of the
west column, which are the only stretches of that edge open on Metal1 to
Metal4. The sample link pins lie within 60 um of the notch's inner corner,
next to the front-end block.

Supply
------

VDD and VSS are vertical TopMetal1 stripes, 6 um wide, which are both the
top of the block's grid and its supply pins. They run the full height of the
L, from y 10.71 to the top of the arm that they cross. Short stripes of both
nets stand in the gaps between the channel buffers (x 440 to 456, 912 to
919 and 1,434 to 1,450, y 11 to 212).

=====  ==================================  ======================
net    stripe centres, x                   count, full height
=====  ==================================  ======================
VSS    50.08 + 150 k, k = 0 to 16          19 pin shapes in all
VDD    125.08 + 150 k, k = 0 to 15         19 pin shapes in all
=====  ==================================  ======================

The chip feeds the block from horizontal TopMetal2 straps through TopVia2
wherever a strap crosses a stripe of its own net. The block's IR drop was
computed with a VDD and a VSS strap every 100 um, each pair centred at
y = 50 + 100 k, VDD 2.5 um below the centre line and VSS 2.5 um above it.
These are the feed points of signoff/ofp.power.toml (252 on VDD and 261 on
VSS), written by scripts/feed_points.tcl from the grid. The chip's straps
must cross the stripes at this pitch or a finer one. A coarser pitch, or
straps that miss the short stripes, needs the block's drop computed again.

The static drop is budgeted between the two levels, because their drops add
on the way from the pads to the cells.

=============================  ===================  ===============  ======================
level                          share of 1.20 V      limit            measured
=============================  ===================  ===============  ======================
ofp, feed points to cells      3%                   36 mV            VDD 1.43 mV (0.119%),
                                                                     VSS 0.96 mV (0.080%)
chip, pads to feed points      2%                   24 mV            the chip's
total per rail                 5%                   60 mV
=============================  ===================  ===============  ======================

The block's drop is sign-off's static IR check at the power of the workload,
36.08 mW at typ_1p20V_25C (clock tree 16.28 mW, SRAMs 2.59 mW, leakage
0.02 mW), from the sign-off of run 2026-12-26-tieodd. The chip must hold its
own grid to 24 mV at the feed points at this power.

Clocks
------

The three clocks are asynchronous to each other. Setup uncertainty inside
the block is 3% of each period and covers the jitter of the chip's clocks at
the pins. The transition at each clock pin must be at most 0.35 ns.

========  =========  ===============  ===========
clock     func       shift            pin
========  =========  ===============  ===========
clk_core  115 MHz    25 MHz           south
hclk      50 MHz     25 MHz           west
clk_smp   20 MHz     25 MHz           notch south
========  =========  ===============  ===========

The chip's clock tree must balance each clock to the block's insertion
delay. The table gives the delay from the clock pin to the block's registers
and SRAM clock pins, as the min_clock_tree_path and max_clock_tree_path arcs
of each corner's Liberty model, with the corner's derates (early 0.95, late
1.134 at slow and 1.05 elsewhere) and the corner's capacitance scale.

========  ===================  ===================  ===================
clock     slow min / max (ns)  typ min / max (ns)   fast min / max (ns)
========  ===================  ===================  ===================
clk_core  1.356 / 2.161        0.892 / 1.321        0.623 / 0.918
hclk      0.859 / 1.395        0.565 / 0.862        0.391 / 0.607
clk_smp   0.348 / 1.478        0.233 / 0.882        0.169 / 0.605
========  ===================  ===================  ===================

scripts/clock_report.tcl gives the same tree at the slow corner from the port
net onward: clk_core reaches its 5,214 registers between 1.697 and 2.187 ns
and its ten SRAM clock pins between 1.655 and 1.809 ns, a skew of 0.532 ns.

Port budgets
------------

Each budget is the part of the clock period that the block leaves to the
chip, counted from the mean arrival of the port's clock at the block's
registers, so the chip's own delay runs from its launching or capturing
register to the pin. Minimum input and output delays are 0 ns. The block is
timed with every input driven by an sg13g2_buf_4 and every output loaded
with 10 fF.

=============  ==========================================  ========  ==========  ===========  =========
interface      ports                                       clock     input (ns)  output (ns)  modes
=============  ==========================================  ========  ==========  ===========  =========
sample link    smp_data[63:0], smp_valid, smp_start        clk_smp   22.0                     both
AHB-Lite       ahb_hsel, ahb_haddr, ahb_htrans,            hclk      9.0                      both
               ahb_hwrite, ahb_hsize, ahb_hwdata,
               ahb_hready
AHB-Lite       ahb_hrdata, ahb_hreadyout, ahb_hresp        hclk                   10.0         both
event stream   evt_ready                                   clk_core  3.9                      both
event stream   evt_data[63:0], evt_valid                   clk_core               3.5          both
resets         rst_core_n                                  clk_core  3.9                      func
resets         hresetn                                     hclk      9.0                      func
resets         rst_smp_n                                   clk_smp   22.0                     func
scan           scan_in[n], scan_out[n]                     chain's   40% of the   40% of the   both
                                                           clock     period       period
=============  ==========================================  ========  ==========  ===========  =========

The budgets are set in constraints/ofp_interfaces.tcl and held by sign-off
to the limits of signoff/ofp.toml.

Resets
------

Each of the three resets is active low, asserted asynchronously and released
synchronously to its own clock by the chip's reset controller. Its release
must meet the input budget above, because the block uses every reset
directly in its own domain, with recovery and removal timed. Every reset must
be held low for at least 400 ns (eight clk_smp cycles). This is twice the
longest need derived in the specification, section Reset length. The resets
can be asserted alone or together and in any order.

==========  ===================================================================
reset       effect when asserted alone
==========  ===================================================================
rst_core_n  The sequencer stops, CTRL.ENABLE is 0, registers and counters are
            cleared and the result number restarts at 0. evt_valid falls at
            once and a result being sent is lost, so the receiver realigns on
            bit 63 of the next beat. The record being filled is dropped. The
            tables become undefined and must be reloaded before ENABLE is set.
            AHB transfers get ERROR, and samples are discarded, until three
            cycles of their clock after the release.
hresetn     The AHB front end goes idle and abandons a transfer in progress. A
            request already passed to clk_core completes there, and its
            response is dropped.
rst_smp_n   The FIFO's write side is cleared. A partial record is dropped and
            TRUNC_COUNT is incremented. A complete record and an event in
            progress are kept.
==========  ===================================================================

During scan shift the resets are held high at the pins.

Scan
----

The block has eight scan chains of multiplexed scan flops. A chain stays in
one clock domain, so no lockup latch is needed. In shift, scan_en and
scan_mode are 1 and all three clocks run at 25 MHz. In func both are 0.
scan_en selects the scan input of every flop and opens every clock gate
through its test enable. scan_mode holds the enable of every SRAM off. The
chip's test controller must hold scan_mode at 1 for the whole test, capture
cycles included, so that no capture cycle reads or writes a macro.

=======  ========  ==============================  ===================
chain    clock     ports                           flops
=======  ========  ==============================  ===================
0 to 5   clk_core  scan_in[0..5], scan_out[0..5]   869 each
6        hclk      scan_in[6], scan_out[6]         89
7        clk_smp   scan_in[7], scan_out[7]         542
=======  ========  ==============================  ===================

The chain lengths are those of release 1.3's final netlist, whose chains hold
all 5,845 scan flops. They are stitched after placement by location, and the
clk_core flops are dealt in equal stretches to chains 0 to 5. A chain never
ends on a synchronizer's first stage. scripts/scan_shift.sh traces every
chain of the final netlist and shifts a pattern through it in simulation. On
this build each pattern arrived at scan_out after exactly the chain's length,
and no SRAM enable was 1 in the capture cycles. At 25 MHz the longest chain
shifts in 34.8 us.

Long-life grade
---------------

The block is qualified for 15 years of unattended operation, and its timing
is signed off with the grade of flow/grade/grade.tcl.

===========================  =========================================
value                        grade
===========================  =========================================
late derate, slow corner     1.134 (5% OCV with 8% aging)
late derate, other corners   1.05
early derate                 0.95
data transition limit        0.6 ns
clock transition limit       0.35 ns
===========================  =========================================

The Liberty models carry the grade. write_timing_model ignores derates, so
flow/ofp/views.tcl puts them into the arcs. Clock tree paths and output delays
are scaled by the late or early derate. The setup and hold constraints of
each input are shifted by the change that the derates make to the worst
slack of the paths from that input, with the rise and fall constraints
shifted alike. Every pin carries max_transition of 0.35 ns (clock pins) or
0.6 ns. The chip's STA must not derate the ofp instance again, so it sets a
derate of 1.0 on that instance when it applies its own derates. The models
are for the func mode, and the output arcs give late delays, which the chip's
hold analysis then reads as well.

The grade scripts go with the views (build/ofp/handoff/grade/). grade_kit.tcl
reads the installed kit under PDK_ROOT, never changes it, and writes graded
copies of the standard-cell and SRAM Liberty files into a folder of their
own:

::

   PDK_ROOT=/path/to/pdk tclsh grade_kit.tcl graded_kit

It refuses to write anything if grade.tcl would loosen a kit limit or fall
below the grade's floor. A flat chip analysis reads these copies in place of
the kit's Liberty and sets the derates of grade.tcl.

Sign-off status
---------------

The block is not signed off. The size check stays open against the planned
32,000 cells (specification, Lane count), and the clock routing report fails
(doc/release.rst). The other checks of ``make signoff`` passed in run
2026-12-26-tieodd.

=======================================  ======================================================
item                                     result
=======================================  ======================================================
routing, LVS, DRC, antennas, parasitics  passed
power, ir                                passed, 36.08 mW and 0.119%
rebuilt                                  passed, committed LEF and Liberty equal the build
setup and hold, every mode and corner    passed, +0.112 ns and +0.097 ns
clocks                                   passed
transition                               passed, no pin over its limit at any corner
clk_core skew (own report)               passed, 0.532 ns
size                                     open, 57,572 cells (57,603 synthesized instances)
                                         against at most 48,000
clock routing rule                       fails, 29 exception shapes on 6 nets
                                         (scripts/clock_route_report.tcl)
DRC of density                           not checked, the block has no density fill
=======================================  ======================================================

The GDS contains no metal or active density fill, which the chip must add
before its own DRC.
