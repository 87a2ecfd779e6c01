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
ofp_slow.lib, ofp_fast.lib,         Liberty      write_timing_model, one session per         derates put in by the script, see
ofp_typ.lib                                      corner, on that corner's SPEF               `Timing model`_
ofp_slow.spef, ofp_typ.spef,        SPEF         extract_parasitics with the platform's      one extraction, see `Parasitics`_
ofp_fast.spef                                    IHP_rcx_patterns.rules, written once per
                                                 corner with its capacitance scale
ofp.v                               Verilog      write_verilog without filler cells          no supply ports
ofp_pg.v                            Verilog      write_verilog -include_pwr_gnd              includes the filler cells
ofp_func.sdc, ofp_shift.sdc         SDC          write_sdc after the committed SDC of the    slow-corner derate, see `Constraints`_
                                                 mode is read on the database
ofp_pins.txt                        text         pin positions read from the database        see `Pin order`_
grade/grade.tcl,                    Tcl, text    copies of flow/grade/ and a note on         see Integration, Long-life grade
grade/grade_kit.tcl, grade/README                applying them to the installed kit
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
handoff_spef                           HANDOFF_VIEW=spef                ofp_slow.spef, ofp_typ.spef,
                                                                        ofp_fast.spef
handoff_liberty_slow, _fast, _typ      HANDOFF_VIEW=liberty,            ofp_slow.lib, ofp_fast.lib, ofp_typ.lib
                                       HANDOFF_CORNER=slow|fast|typ
handoff_netlist                        HANDOFF_VIEW=netlist             ofp.v, ofp_pg.v
handoff_sdc_func, handoff_sdc_shift    HANDOFF_VIEW=sdc,                ofp_func.sdc, ofp_shift.sdc
                                       HANDOFF_MODE=func|shift
handoff_pins                           HANDOFF_VIEW=pins                ofp_pins.txt
handoff_grade                          HANDOFF_VIEW=grade               grade/
=====================================  ===============================  ==========================================

Each Liberty target reads its own corner's SPEF, so they follow
handoff_spef, and the fast and typical models follow the slow one, against
which they are checked. The SDC targets follow handoff_netlist, because each
SDC is read back on ofp.v. With HANDOFF_CHECK_ONLY=1 the script checks the
views already in the folder without writing them, which is how a delivered
folder is verified again.

Committed views
---------------

The LEF abstract and the three Liberty models are committed under views/,
and sign-off's rebuilt check compares them with build/ofp/handoff/ (the LEF
exactly, Liberty figures within 1%). ``make views`` builds the four views if
needed and copies them to views/. Each file's first line names its
generator and target. The committed copies must come from the build that
sign-off reads, so the release run regenerates them with ``make views`` and
commits them together with its record.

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
touching its edge, except clk_smp, which reaches 2 um into the block, so
that the via stack to the clock layers stands clear of the notch. VDD and VSS are pins of USE POWER and USE GROUND made of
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
The session reads the corner's own SPEF, the func SDC with SIGNOFF_MODE,
SIGNOFF_CORNER and SIGNOFF_ROLE set for the corner, and sets every clock
propagated.

==========  ====================  =====================  ======  =====  ===========
file        corner                library                late    early  capacitance
==========  ====================  =====================  ======  =====  ===========
ofp_slow    slow_1p08V_125C       ofp_slow_1p08V_125C    1.134   0.95   x1.12
ofp_fast    fast_1p32V_m40C       ofp_fast_1p32V_m40C    1.05    0.95   x0.88
ofp_typ     typ_1p20V_25C         ofp_typ_1p20V_25C      1.05    0.95   x1.0
==========  ====================  =====================  ======  =====  ===========

write_timing_model ignores set_timing_derate by design, so it writes an
underated model (a copy is kept in build/ofp/parasitics/). Before run
2026-12-23-capscale's views were written again, the slow model had a clk_core
max clock tree path of 1.925 ns against 2.183 ns with the aging derate. The
script therefore puts the derates into the arcs:

- min_clock_tree_path values are multiplied by the early derate, and
  max_clock_tree_path, rising_edge and combinational delays by the late
  derate, since every delay on those paths is derated alike.
- The setup and hold constraints of an input mix late data and early clock
  delays (and the reverse for hold), which the model no longer separates.
  Each is shifted by the change in the worst setup or hold slack of the paths
  from that input, found in the same session with the SDC's derates and with
  none. The rise and fall constraints get the same shift.
- Transition tables are left as they are.

The output arcs hold late delays, and a Liberty arc has no separate early
value, so the chip's hold analysis reads late delays at the outputs. The
chip's STA must not derate the ofp instance again.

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

The model has no transition limits of its own. The script adds the grade's
limits: default_max_transition 0.6, max_transition 0.35 on the clock pins and
0.6 on every other pin.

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
extract_parasitics has no corner to choose. Sign-off reads that extraction
with 12% more capacitance at the slow corner (RC max) and 12% less at the
fast one (RC min), and the flow does the same (flow/lib/common.tcl). The
script extracts once, keeps the nominal file as
build/ofp/parasitics/ofp_nominal.spef, and writes it once per corner with the
corner's scale in the capacitance unit: ``*C_UNIT 1.12 PF`` in ofp_slow.spef,
``*C_UNIT 1.0 PF`` in ofp_typ.spef and ``*C_UNIT 0.88 PF`` in ofp_fast.spef. A
chip STA reads each file as it is. The extraction does not scale wire
resistance with temperature. OpenRCX extracts nothing from an unrouted
database and then skips write_spef without an error, so the script refuses to
extract unless every signal net with two or more terminals has routed wires.
The extraction drops the detailed router's patch shapes, as in the finish
stage.

Netlists
--------

ofp.v is the logical netlist. Masters of class CORE SPACER (the sg13g2_fill
cells) are left out with write_verilog -remove_cells. ofp_pg.v has the VDD
and VSS ports and every instance of the layout, fillers included, so it can
serve LVS and power-aware simulation.

Constraints
-----------

The committed constraints are constraints/ofp_func.sdc and ofp_shift.sdc,
which source ofp_common.tcl, ofp_interfaces.tcl, ofp_crossings.tcl,
flow/grade/grade.tcl and the sign-off tool's sdc.tcl. The port budgets use
at_mean_arrival from that file, which picks the register nearest the clock's
mean arrival as the reference pin once the tree exists.

ofp_func.sdc and ofp_shift.sdc in the hand-off folder are flat SDC and source
nothing. Each is written with write_sdc after its mode's SDC is read on the
routed database with the clock tree marked as built, at the slow corner with
the slow role. The reference pins of the port budgets are therefore fixed,
the clocks are propagated, and the late derate is the slow corner's 1.134.
Each file is then read in a fresh OpenSTA session on ofp.v and the slow
Liberty, which must give the same clocks and inputs without a warning.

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
           database's shapes and layers, every signal pin on one edge of the L and on that
           edge's layer (Metal3 west, Metal2 south and notch south), VDD and VSS of USE POWER and USE GROUND on TopMetal1
           only, no obstruction in the notch on any layer, the L and every SRAM covered on
           Metal1 to TopMetal1, no TopMetal2 obstruction over the L, OVERLAP covering the L
           and nothing of the notch
liberty    the SPEF's capacitance unit is the corner's, SPEF annotates every net that has a
           load, library and cell names, every port a pin with the grade's max_transition, a
           clock tree path on each clock pin, an arc on every other port except the constant
           and unconnected ones, VDD and VSS as pg_pin, the corner's voltage and temperature,
           clock tree paths equal to the underated ones times the corner's late and early
           derates (within 0.2%), at the fast and typical corners clock tree paths below 0.9
           of the slow model's, and the file reads back in a fresh session as one cell without
           warnings
spef       routed database, design name ofp, at least one net per routed signal net, the
           corner's capacitance unit, the three files equal apart from that unit
netlist    module ofp, instance count equal to the database (less the fillers in ofp.v),
           supply ports only in ofp_pg.v
sdc        one create_clock per clock of the session, input and output delays present, no
           source command and no path of the build machine, read cleanly in a fresh sta
           session on ofp.v with the same clocks and inputs
grade      the copies equal flow/grade/, and the note is present
pins       every port on exactly one edge, buses from bit 0 upward along each edge, the file
           equal to the database line by line
=========  ===================================================================================

Status
------

On the final database of run 2026-12-23-capscale, every view was written
again with this script and passed its checks: the LEF (248 pins, 110 on the
west edge, 68 south, 36 on the notch's south edge and 32 on its west edge),
the three SPEF files (81,593 nets), the three Liberty models, the netlists
(219,579 instances, 136,302 fillers left out of ofp.v), both SDC files and
the pin order. The derate check failed on the first try, on the underated
models that the earlier script wrote, and the derates were then put into the
arcs. ``signoff run signoff/ofp.toml --only rebuilt`` passed on the committed
copies, and failed with a changed clock tree path in views/ofp_slow.lib and a
moved pin in views/ofp.lef:

::

   FAIL  rebuilt      2 of 4 items passed, 0 s
           fail views/ofp.lef: differs from build/ofp/handoff/ofp.lef
           fail views/ofp_slow.lib: 1 entries differ from build/ofp/handoff/ofp_slow.lib: ofp/clk_core/timing/cell_rise/values (2.29233 against 2.18317)

The new checks were each seen to fail with HANDOFF_CHECK_ONLY=1 on a spoiled
copy of a view. A ``source /opt/signoff/sdc.tcl`` line appended to
ofp_func.sdc gave ``sources other files`` and ``names the path /opt/``, and
ahb_haddr[0] moved to Metal2 in ofp.lef gave ``PIN ahb_haddr[0] on the west
edge is on Metal2``.

The models were not compared with a flat timing run of the netlist at chip
level, and no chip tool has read the abstract.
