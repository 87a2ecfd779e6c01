Hand-off views
==============

The ofp block is handed to chip integration as a hard macro with an L-shaped
outline. Its views are written from the routed database (build/ofp/final.odb)
and the streamed layout (build/ofp/final.gds) into build/ofp/handoff/ by one
OpenROAD script, flow/ofp/views.tcl. The script writes one view per session,
chosen by environment variables, and then checks what it wrote. It exits
with 1 when an input is missing, a view is missing or empty, or a check
fails.

Views
-----

==================================  ===========  ==========================================  ========================================
file                                format       made by                                     caveats
==================================  ===========  ==========================================  ========================================
ofp.gds                             GDSII        copy of final.gds, which                    no density fill, see `Layout`_
                                                 scripts/stream_gds.py streams from
                                                 final.def with the kit's cell and SRAM
                                                 layouts merged
ofp.lef                             LEF 5.8      write_abstract_lef, after obstructions      SIZE is the bounding box, see
                                                 over the L are added in the session         `Abstract`_
ofp_slow.lib, ofp_fast.lib,         Liberty      write_timing_model, one session per         see `Timing model`_
ofp_typ.lib                                      corner, on ofp.spef
ofp.spef                            SPEF         extract_parasitics with the platform's      one process model for every corner
                                                 IHP_rcx_patterns.rules, then write_spef
ofp.v                               Verilog      write_verilog without filler cells          no supply ports
ofp_pg.v                            Verilog      write_verilog -include_pwr_gnd              includes the filler cells
ofp_func.sdc, ofp_shift.sdc         SDC          write_sdc after the committed SDC of the    slow-corner derate, see `Constraints`_
                                                 mode is read on the database
sources/constraints/,               Tcl, SDC     copies of constraints/ and flow/grade/      need the sign-off tool's sdc.tcl
sources/flow/grade/
ofp_pins.txt                        text         pin positions read from the database        see `Pin order`_
==================================  ===========  ==========================================  ========================================

Targets
-------

``make handoff`` builds every view. Each view has a target of its own, and
each target runs flow/ofp/views.tcl under scripts/stage.tcl, so it is skipped
when its inputs are unchanged and logs to build/ofp/logs/handoff_*.log.

=====================================  ===============================  ==========================================
target                                 variables                        output
=====================================  ===============================  ==========================================
handoff_gds                            HANDOFF_VIEW=gds                 ofp.gds
handoff_lef                            HANDOFF_VIEW=lef                 ofp.lef
handoff_spef                           HANDOFF_VIEW=spef                ofp.spef
handoff_liberty_slow, _fast, _typ      HANDOFF_VIEW=liberty,            ofp_slow.lib, ofp_fast.lib, ofp_typ.lib
                                       HANDOFF_CORNER=slow|fast|typ
handoff_netlist                        HANDOFF_VIEW=netlist             ofp.v, ofp_pg.v
handoff_sdc_func, handoff_sdc_shift    HANDOFF_VIEW=sdc,                ofp_func.sdc, ofp_shift.sdc, sources/
                                       HANDOFF_MODE=func|shift
handoff_pins                           HANDOFF_VIEW=pins                ofp_pins.txt
=====================================  ===============================  ==========================================

The Liberty targets need ofp.spef, so they follow handoff_spef. With
HANDOFF_CHECK_ONLY=1 the script checks the views already in the folder
without writing them, which is how a delivered folder is verified again.

Layout
------

ofp.gds is final.gds unchanged, with ofp as its top cell. The flow places
filler cells but no metal or active density fill, which must be added at
chip level before DRC.

Abstract
--------

The abstract is a block of class BLOCK whose SIZE is the bounding box of the
L. The L itself is given
as two rectangles on the OVERLAP layer, which is how a placer learns the
shape of a rectilinear macro.

=================================  ===========================================================
layer                              obstruction
=================================  ===========================================================
Metal1 to Metal5, TopMetal1        the L
TopMetal2                          none
OVERLAP                            the L
=================================  ===========================================================

The block's own wiring is hidden under the two rectangles of the L on each
layer, so a chip router reaches only the pins. TopMetal2 stays open over the
L, because the chip runs its supply straps there (Integration, Supply). The
notch is left open on every layer for the chip's front-end block. The
abstract writer obstructs the whole bounding box, and the block's database
obstructs the notch (the die polygon and the floorplan's keep-out), so the
script replaces those rectangles by the two arms of the L in the written
file.

Signal pins are rectangles of 0.72 um by 0.2 um on Metal2 (south and notch
south edges) and Metal3 (west and notch west edges), drawn inside the die and
touching its edge. VDD and VSS are pins of USE POWER and USE GROUND made of
the block's vertical TopMetal1 stripes, 6 um wide. The supply pins lie under
the TopMetal1 obstruction. Whether a chip router connects to pins that their
own macro's obstruction covers depends on the router, and this has not been
tried with the block.

Timing model
------------

Each Liberty file is written in a session of its own that loads only that
corner's views: the graded standard-cell Liberty of build/ofp/kit and the SRAM
views of the same corner (fast_1p32V_m55C for the fast corner). With several
corners loaded, write_timing_model gives every corner the delays of the first.
The session reads ofp.spef with the corner's capacitance scale (x1.12 slow,
x1 typical, x0.88 fast, as sign-off reads the nominal rules), the func SDC
with SIGNOFF_MODE, SIGNOFF_CORNER and SIGNOFF_ROLE set for the corner, and
sets every clock propagated.

==========  ====================  =====================  ==================
file        corner                library                late derate
==========  ====================  =====================  ==================
ofp_slow    slow_1p08V_125C       ofp_slow_1p08V_125C    1.134
ofp_fast    fast_1p32V_m40C       ofp_fast_1p32V_m40C    1.05
ofp_typ     typ_1p20V_25C         ofp_typ_1p20V_25C      1.05
==========  ====================  =====================  ==================

The SDC drives every input with sg13g2_buf_4, and write_timing_model would
count that cell into every arc of the model, including the clock insertion
delay. The drive cells are therefore cleared on all inputs after the SDC is
read, with the STA's set_drive_cell_cmd and no cell, because set_driving_cell
cannot remove a drive cell and set_input_transition 0 leaves it in place. The
chip's own STA adds the real driver through the pin capacitance.

The model contains the block's clock insertion delay as min_clock_tree_path
and max_clock_tree_path arcs on clk_core, hclk and clk_smp, and its setup
and hold checks count from the clock pins. The port budgets
of the SDC count from the mean clock arrival (Integration, Clocks), so a chip
clock tree must balance to these arcs.

write_timing_model lists VDD and VSS as signal inputs. The script turns them
into pg_pin groups (primary_power, primary_ground) and adds a voltage_map at
the corner's nominal voltage, so that a chip flow does not look for their
drivers.

Ports without an arc are those that are constant in the func mode or connect
to nothing: scan_en and scan_mode, the event bits that are tied to 0, and
ahb_htrans[0]. The model is for the func mode only. Shift mode is timed on the
netlist and SPEF with ofp_shift.sdc.

Parasitics
----------

The platform's rules file holds a single process model (DensityModel 0), so
extract_parasitics has no corner to choose and one nominal ofp.spef serves
every corner; the chip's timing applies the corner's capacitance scale as
above. The extraction does not scale wire resistance with temperature.
OpenRCX extracts nothing from an unrouted database and then skips write_spef
without an error, so the script refuses to extract unless every signal net
with two or more terminals has routed wires. The extraction drops the
detailed router's patch shapes, as in the finish stage.

Netlists
--------

ofp.v is the logical netlist. Masters of class CORE SPACER (the sg13g2_fill
cells) are left out with write_verilog -remove_cells. ofp_pg.v has the VDD
and VSS ports and every instance of the layout, fillers included, so it can
serve LVS and power-aware simulation.

Constraints
-----------

The committed constraints are constraints/ofp_func.sdc and ofp_shift.sdc,
which source ofp_common.tcl, ofp_interfaces.tcl, ofp_crossings.tcl and
flow/grade/grade.tcl. ofp_interfaces.tcl also sources the sign-off tool's
sdc.tcl (/opt/signoff/sdc.tcl), which is installed with the tool and is not
copied. The port budgets use at_mean_arrival from that file, which picks the
register nearest the clock's mean arrival as the reference pin once the tree
exists.

ofp_func.sdc and ofp_shift.sdc in the hand-off folder are self-contained. Each
is written with write_sdc after its mode's SDC is read on the routed database
with the clock tree marked as built, at the slow corner with the slow role.
The reference pins of the port budgets are therefore fixed, the clocks are
propagated, and the late derate is the slow corner's 1.134. For another
corner, the committed sources are read with SIGNOFF_ROLE set, as the sign-off
command does. The copies keep their folder layout under sources/, because
ofp_common.tcl finds grade.tcl by a relative path.

Pin order
---------

ofp_pins.txt lists every pin shape with its edge, its index along the edge,
its layer and its center in um. Edges are read west to east or south to
north, which on the two notch edges runs away from the inner corner.

=============  =============================================
edge           position
=============  =============================================
west           x = 0
north          y = die top, west of the notch
notch_west     x = notch x, the notch's west side
notch_south    y = notch y, the notch's south side
east           x = die right, south of the notch
south          y = 0
supply         TopMetal1 stripes of VDD and VSS, by x
=============  =============================================

Checks
------

Every view is checked after it is written, and a failed check stops the
script with the list of failures.

=========  ===================================================================================
view       check
=========  ===================================================================================
gds        same size as final.gds, GDSII header record, a structure named ofp
lef        every line parsed, one macro ofp, SIZE equal to the die, every port a PIN with the
           database's shapes and layers, VDD and VSS of USE POWER and USE GROUND on TopMetal1
           only, no obstruction in the notch on any layer, the L and every SRAM covered on
           Metal1 to TopMetal1, no TopMetal2 obstruction over the L, OVERLAP covering the L
           and nothing of the notch
liberty    SPEF annotates every net that has a load, library and cell names, every port a pin,
           a clock tree path on each clock pin, an arc on every other port except the constant
           and unconnected ones, VDD and VSS as pg_pin, and the file reads back in a fresh
           session as one cell without warnings
spef       routed database, design name ofp, at least one net per routed signal net
netlist    module ofp, instance count equal to the database (less the fillers in ofp.v),
           supply ports only in ofp_pg.v
sdc        one create_clock per clock of the session, input and output delays present, no
           source command, copies equal to the committed sources
pins       every port on exactly one edge, buses from bit 0 upward along each edge, the file
           equal to the database line by line
=========  ===================================================================================

Status
------

On the final database of run 2026-12-23-routed, the GDS, LEF, SPEF (79,013
nets), netlist (218,850 instances, 138,182 fillers left out of ofp.v), SDC and
pin order views were written and passed their checks. The three Liberty views
stopped, because the SPEF holds only part of the parasitics of the 139 clock
nets that the ECO stage left open, and the check refuses a model on it. They
were written earlier only on the database after the clock tree, with
estimated parasitics standing in for the SPEF.
