Periphery
=========

The periphery connects the three clock domains of ofp. Samples enter in
clk_smp, pass an eight-entry asynchronous FIFO into clk_core and are written
to the record buffer. AHB-Lite transfers enter in hclk and cross to clk_core
through a request and acknowledge handshake. Results leave in clk_core
through the output register. Each unit lives in exactly one domain, apart
from the FIFO, whose write side is in clk_smp and read side in clk_core.

=================  ===================  ==========================================
module             clock                function
=================  ===================  ==========================================
ofp_smp_capture    clk_smp              qualifies each valid sample for the FIFO
ofp_async_fifo     clk_smp, clk_core    eight entries of 65 bits, Gray pointers
ofp_record_ctrl    clk_core             record state, u_rec_buf port, copy reads
ofp_ahb_slave      hclk                 AHB-Lite front end, request half
ofp_regs           clk_core             registers, counters, response half,
                                        table ports
ofp_evt_out        clk_core             output register and beat 1 skid stage
ofp_sram_*         clk_core             macro and its read register
ofp_clock_gate     any                  one sg13g2_slgcp_1
ofp_sync           any                  two-flop synchronizer
ofp_reset_sync     any                  two-flop synchronizer of a foreign reset
=================  ===================  ==========================================

Connections
-----------

The signals between periphery units are listed below. Those between the
periphery and the processing core are fixed by the core boundary and are not
repeated.

=====================================  ========================  ==================
signal                                 from                      to
=====================================  ========================  ==================
fifo_write, fifo_write_data[64:0]      ofp_smp_capture           ofp_async_fifo
                                                                 (write, write_data)
core_in_reset                          ofp_async_fifo            ofp_smp_capture
head_valid, head_data[64:0],           ofp_async_fifo            ofp_record_ctrl
smp_in_reset
pop                                    ofp_record_ctrl           ofp_async_fifo
rec_buf_enable, rec_buf_write,         ofp_record_ctrl           u_rec_buf
rec_buf_addr, rec_buf_wdata,
rec_buf_wmask
rec_buf_rdata                          u_rec_buf                 ofp_record_ctrl
rec_ready, trunc_event,                ofp_record_ctrl           ofp_regs
discard_event, nostart_event
event_count[15:0]                      ofp_evt_out               ofp_regs
bridge_req, bridge_addr[15:2],         ofp_ahb_slave             ofp_regs
bridge_write, bridge_wdata[31:0]
bridge_ack, bridge_rdata[31:0],        ofp_regs                  ofp_ahb_slave
bridge_error
cov_buf_enable[1:0], cov_buf_write,    ofp_regs                  u_cov_buf[1:0]
cov_buf_addr[8:0]
tpl_buf_enable[1:0], tpl_buf_write,    ofp_regs                  u_tpl_buf[1:0]
tpl_buf_addr[8:0]
twd_buf_enable, twd_buf_write,         ofp_regs                  u_twd_buf
twd_buf_addr[5:0]
table_wdata[63:0], table_wmask[63:0]   ofp_regs                  all five table
                                                                 macros
=====================================  ========================  ==================

Bit 64 of a FIFO entry is smp_start and bits 63:0 are smp_data. The FIFO
takes rst_smp_n and rst_core_n, ofp_ahb_slave takes rst_core_n, and ofp_regs
takes hresetn, each only through ofp_reset_sync. scan_en drives the test
input of every clock gate.

Clock-domain crossings
----------------------

Every crossing is a level or a Gray code that changes by at most one bit per
cycle of its source clock, passed through ofp_sync. Multi-bit data crosses
without a synchronizer and is read only after a synchronized control signal
shows that it is stable.

=============================  ==========  ==========  ==============================
signal                         from        to          method
=============================  ==========  ==========  ==============================
FIFO write pointer             clk_smp     clk_core    Gray, 2 sync + 2 delay stages
FIFO read pointer              clk_core    clk_smp     Gray, 2 sync + 2 delay stages
FIFO entries                   clk_smp     clk_core    read while qualified by the
                                                       write pointer
rst_core_n                     clk_core    clk_smp     ofp_reset_sync
rst_smp_n                      clk_smp     clk_core    ofp_reset_sync
bridge_req                     hclk        clk_core    toggle, 2 sync + 2 delay stages
bridge_addr, bridge_write,     hclk        clk_core    stable while the request is
bridge_wdata                                           open
bridge_ack                     clk_core    hclk        toggle, 2 sync + 2 delay stages
bridge_rdata, bridge_error     clk_core    hclk        stable once the acknowledge
                                                       is seen
rst_core_n                     clk_core    hclk        ofp_reset_sync
hresetn                        hclk        clk_core    ofp_reset_sync
=============================  ==========  ==========  ==============================

The two extra stages on each pointer and toggle make the path four stages
long against two for the reset flag of the same source. A pointer or toggle
cleared by its own reset is therefore seen at least one cycle after the
flag, and the flag blocks the receiving side before the change arrives.

The constraints must treat the unsynchronized paths as asynchronous. The
FIFO entries, the bridge address, write and data registers, and the response
registers need a maximum datapath delay of one period of the receiving
clock. The first stage of every ofp_sync and ofp_reset_sync is the end of a
false path.

Sample path
-----------

ofp_smp_capture passes every sample with smp_valid high to the FIFO, unless
the synchronized core reset flag is set. There is no input register, because
the 22 ns input budget leaves enough time for the path into the FIFO entry
gates. While rst_smp_n is low the write pointer is held at 0, so nothing
enters the FIFO.

Each FIFO entry is a 65-bit register in clk_smp behind its own clock gate,
enabled when the write pointer selects it and the FIFO is not full. The read
side sees the head entry through an 8-to-1 multiplexer as soon as the
delayed write pointer differs from the read pointer. ofp_record_ctrl pops
the head when it has used it, in the same cycle as the record buffer write.

The write side sees a pop about five clk_smp cycles after the sample was
written (one cycle for the write pointer to cross, four for the read pointer
to return). In steady operation the write side therefore counts five or six
entries in use, which leaves two entries of margin. A write into a full FIFO
is dropped. This cannot happen while the read side pops each sample within a
few clk_core cycles, which holds in every record state.

Record control
--------------

The record buffer holds the record being copied and the record being
filled. ofp_record_ctrl keeps the following state.

============  ======  ===============================================================
register      bits    meaning
============  ======  ===============================================================
fill_state    2       IDLE (no record open), FILLING, DISCARDING
word_address  9       next record word to write
complete      1       a complete record waits and has not been copied
copying       1       copy reads are being issued
copy_address  9       next word to read for the copy
copy_index    9       word number of the next copy_valid
============  ======  ===============================================================

The outcome of each arriving sample follows the sample link table of the
interface. In terms of this state, a start is discarded (DISCARD_COUNT + 1,
fill_state DISCARDING) while complete is 1, and otherwise opens a record at
word 0, counting TRUNC_COUNT + 1 when fill_state was FILLING. A sample
without a start is written while fill_state is FILLING, is dropped while it
is DISCARDING, and is counted in NOSTART_COUNT while it is IDLE. Writing
word 511 sets complete and returns fill_state to IDLE.

rec_ready is complete and not copying. copy_start clears complete and sets
copying. The copy issues the reads of words 0 to 511 in ascending order, one
in every cycle in which no sample is written, so a sample write always takes
the port first. A read issued in cycle n gives copy_valid, copy_index and
copy_data in cycle n + 2. A copy takes 512 cycles plus about one cycle for
each sample written meanwhile (about 620 cycles at the full sample rate).

A start at the head of the FIFO is held while copy_start is high or while
the copy has not yet read word 0. Without the hold the new record would
overwrite word 0 before the copy read it. The hold lasts at most two cycles.

A rising smp_in_reset (rst_smp_n seen in clk_core) returns fill_state to
IDLE and counts TRUNC_COUNT + 1 if it was FILLING. The complete flag and a
running copy are kept.

AHB bridge
----------

ofp_ahb_slave samples an address phase when ahb_hsel, ahb_hready and
ahb_htrans NONSEQ or SEQ are present. The transfer is refused when the core
reset flag is set, when ahb_hsize is not 2, when ahb_haddr[1:0] is not 0,
or when the address is not a register (0x0000 to 0x002C) or a table
(0x4000 to 0x81FF). All other checks are made in clk_core.

=============  ==========  =======  =====================================================
state          hreadyout   hresp    next
=============  ==========  =======  =====================================================
IDLE           1           0        LAUNCH on an accepted address phase, ERROR_FIRST
                                    on a refused one
LAUNCH         0           0        WAIT, after loading bridge_wdata and toggling
                                    bridge_req
WAIT           0           0        IDLE when the acknowledge equals the request,
                                    ERROR_FIRST when the response is an error or the
                                    core reset flag rises
ERROR_FIRST    0           1        ERROR_SECOND
ERROR_SECOND   1           1        as IDLE
=============  ==========  =======  =====================================================

ahb_hreadyout and ahb_hresp are state bits, so both outputs come straight
from flops. IDLE and BUSY transfers leave the state in IDLE and get a
zero-wait OKAY. The address and write registers load on every sampled
address phase, and the data register in LAUNCH. None of them has a reset, so
hresetn cannot change a request that clk_core is still serving.

In clk_core, ofp_regs takes a request when the delayed request differs from
bridge_ack and the hresetn flag is clear. It spends one cycle (ACCESS) on a
register access or a table write, and three cycles on a table read (ACCESS,
TABLE_WAIT, TABLE_DATA), then loads bridge_rdata and bridge_error and
toggles bridge_ack. Refused accesses (tables, SHIFTS, LAG_WINDOW and MINV
while CTRL.ENABLE or busy is 1) change nothing and answer with
bridge_error. Writes to the read-only registers ID, STATUS, EVENT_COUNT and
EXPONENTS are ignored and answered OKAY.

The response registers bridge_rdata and bridge_error have no reset either and
keep their value through rst_core_n. hclk sees that reset only two hclk edges
later, so a clear in the last two hclk cycles of an access would end it OKAY
with data 0.

For every pair of clock frequencies within the 1% tolerance, a register
transfer or a table write has 8 wait states and a table read 8 or 9, when
each synchronizer takes a change at the first edge after it, as in RTL
simulation: the wait states are 6 + floor((p + N Tc) / Th), with Tc and Th
the clk_core and hclk periods, p the time from the request toggle to the
next clk_core edge (0 < p <= Tc), and N 5 for a register transfer or table
write and 7 for a table read. A synchronizer that takes a change one edge
late adds one cycle of its clock, so on silicon every transfer has 8 to 10
wait states.

While busy is 1 the core drives the table macros through cov_read, cov_addr,
tpl_read, tpl_addr, twd_read and twd_addr, with write held at 0. While busy
is 0 an accepted table access drives the enable of the addressed macro for
one cycle. Both halves of table_wdata carry bridge_wdata, and table_wmask
selects bits 63:32 when ahb_haddr[2] is 1 and bits 31:0 otherwise.

Event output
------------

ofp_evt_out accepts a result when res_valid is high and the output register
is empty. res_ready is the inverted evt_valid flop, so evt_ready never
reaches the core. On acceptance beat 0 is loaded into evt_data, and the beat
1 fields (flags, chi2 and the result number) are loaded into a 52-bit skid
register. When beat 0 is taken, beat 1 is loaded from the skid register.
When beat 1 is taken, evt_valid falls and the next result can be accepted
in the following cycle.

event_count holds the number of results accepted since rst_core_n. It is
the result number of the next result and is read as EVENT_COUNT.

Resets
------

Each reset clears its own domain asynchronously and is released on an edge
of its own clock. The reset synchronizer of a foreign reset is preset to
"running" by the local reset. A port is therefore open in its first cycle
after its own reset, provided the other domains are running.

==========  ===============================================================
reset       effect on the other domains
==========  ===============================================================
rst_core_n  clk_smp: the flag clears the write pointer and blocks writes.
            hclk: the flag clears bridge_req, refuses address phases and
            ends a transfer in WAIT with ERROR. clk_core holds FIFO reads
            for 23 cycles and bridge requests for 15 cycles after the
            release.
rst_smp_n   clk_core: the flag clears the read pointer, blocks reads and
            drops a partial record with TRUNC_COUNT + 1.
hresetn     clk_core: the flag stops new requests. A request being served
            completes, and bridge_ack then follows the request, which drops
            the response.
==========  ===============================================================

The hold-off after rst_core_n covers a domain released shortly before
clk_core. That domain can see the core still in reset in its first cycles
and clear its pointer or request after clk_core has left reset. For the FIFO
the clear happens at the latest four clk_smp edges after the write side's
first edge, which is before the release of clk_core, so within 150 ns of
that release. The cleared pointer then needs five clk_core stages
(43.5 ns), giving 193.5 ns, or 23 cycles. The hold-off ends at once when
rst_smp_n is still seen, because the write side is then released later and
clears nothing. For the bridge the request is cleared within 60 ns of the
release and arrives 43.5 ns later, so 12 cycles would do and 15 are used.

NONSEQ and SEQ address phases sampled on the first two hclk edges after the
release of rst_core_n get ERROR, and on the third edge as well when the
synchronizer resolves late. From the fourth edge on they are accepted, and
the clk_core hold-off adds to the wait states of that first transfer. In the
same way samples on the first two or three clk_smp edges after the release
are discarded without a count.

When hresetn is released while rst_core_n is still low, an address phase in
the first two hclk cycles can be accepted before the flag arrives. The
transfer then ends with ERROR from WAIT and nothing is written.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A foreign reset flag is certain to be set only when the reset spans two
rising edges of the receiving clock.

rst_core_n must span two clk_smp edges, or 100 ns. The clk_smp side then
clears its write pointer within 200 ns of the assertion, which is inside the
hold-off after the release. The two hclk edges (40 ns) are covered.

rst_smp_n must span two clk_core edges. In addition, clk_core clears its
read pointer at the latest four clk_core edges (34.8 ns) after the
assertion, and the read-pointer synchronizer in clk_smp, held in reset,
must find it cleared on release. One clk_smp cycle (50 ns) covers both.

hresetn must cover the request that clk_core may still be serving. The flag
arrives within three clk_core edges, a table read finishes three edges
later, and bridge_ack then follows the request on the next edge, about
61 ns after the assertion. The acknowledge synchronizer in hclk, held in
reset, must find the final value on release, so hresetn needs four hclk
cycles (80 ns).

The 400 ns required by the interface is twice the largest of these.

Clock gating and scan
---------------------

Register banks of eight bits or more with an enable are clocked through
ofp_clock_gate: the FIFO entries, the AHB address, data and read-data
registers, the configuration registers and counters in ofp_regs, the
response register, the record and copy address counters, the event output
registers and every SRAM read register. The gate test input is scan_en, so
every bank shifts in scan. The SRAM wrappers hold A_MEN, A_WEN and A_REN
low while scan_mode is 1, so that neither a shift nor a capture cycle reaches
a macro. The chip's test controller must hold scan_mode at 1 for the whole
test, capture cycles included.
