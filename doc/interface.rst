Interface
=========

The ofp block takes 512-sample records of four detector channels on the
sample link, and returns for each record one result of two beats on the
event stream. Tables and control registers are written over AHB-Lite.
Everything seen at the ports is given here; the numeric definition of a
result is in the specification, chapter Numerics.

Ports
-----

=================  =====  =========  ==============================================
port               dir    clock      function
=================  =====  =========  ==============================================
clk_core           in                processing clock, 115 MHz
rst_core_n         in     clk_core   active-low reset, asserted asynchronously,
                                     released synchronously to clk_core
hclk               in                AHB clock, 50 MHz
hresetn            in     hclk       active-low AHB reset, released synchronously
clk_smp            in                sample clock, 20 MHz
rst_smp_n          in     clk_smp    active-low sample-link reset, released
                                     synchronously
smp_data[63:0]     in     clk_smp    sample n of channel c in bits 16c+15 to 16c,
                                     two's complement
smp_valid          in     clk_smp    smp_data holds a sample
smp_start          in     clk_smp    with smp_valid, this sample is sample 0 of a
                                     record
ahb_hsel           in     hclk       AHB-Lite slave select
ahb_haddr[15:0]    in     hclk       byte address
ahb_htrans[1:0]    in     hclk       IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
ahb_hwrite         in     hclk       write transfer
ahb_hsize[2:0]     in     hclk       only 2 (32 bits) is accepted
ahb_hwdata[31:0]   in     hclk       write data
ahb_hready         in     hclk       previous transfer on the bus has ended
ahb_hreadyout      out    hclk       this slave ends the data phase
ahb_hresp          out    hclk       0 OKAY, 1 ERROR
ahb_hrdata[31:0]   out    hclk       read data
evt_data[63:0]     out    clk_core   result beat
evt_valid          out    clk_core   evt_data holds a beat
evt_ready          in     clk_core   the receiver takes the beat in this cycle
scan_en            in                scan shift enable, 0 in func
scan_mode          in                scan mode, 0 in func
scan_in[7:0]       in     per chain  chains 0 to 5 clk_core, 6 hclk, 7 clk_smp
scan_out[7:0]      out    per chain  tied low in RTL, connected by scan insertion
=================  =====  =========  ==============================================

Sample link
-----------

A sample is transferred in every clk_smp cycle with smp_valid high. There is
no back-pressure. A record is 512 samples, the first marked by smp_start.
Record word n holds sample n of all four channels.

The record buffer holds one record being copied and one record being
filled. Its state decides what happens to an arriving sample.

+-----------------------+-------------------+---------------------------------------+
| state                 | arriving sample   | outcome                               |
+=======================+===================+=======================================+
| empty                 | with smp_start    | starts a record at word 0             |
+-----------------------+-------------------+---------------------------------------+
| empty, or after a     | without smp_start | discarded, NOSTART_COUNT + 1          |
| record's 512th sample |                   |                                       |
+-----------------------+-------------------+---------------------------------------+
| filling               | without smp_start | written to the next word, the record  |
|                       |                   | is complete after word 511            |
+-----------------------+-------------------+---------------------------------------+
| filling               | with smp_start    | partial record dropped,               |
|                       |                   | TRUNC_COUNT + 1, new record at word 0 |
+-----------------------+-------------------+---------------------------------------+
| complete, not copied  | with smp_start    | discarded with its record,            |
|                       |                   | DISCARD_COUNT + 1 once                |
+-----------------------+-------------------+---------------------------------------+
| discarding (from a    | without smp_start | discarded, not counted                |
| discarded start until |                   |                                       |
| the next smp_start or |                   |                                       |
| rst_smp_n)            |                   |                                       |
+-----------------------+-------------------+---------------------------------------+
| copying               | with smp_start    | starts a record at word 0 behind      |
|                       |                   | the copy                              |
+-----------------------+-------------------+---------------------------------------+

Samples written to the record buffer take its port ahead of copy reads, except
that the copy's read of word 0 is issued before any write of a record that
started in the copy's first cycle. The start waits in the FIFO until then,
so the copy always delivers the waiting record's own sample 0.

Event stream
------------

Each result is two beats, beat 0 first. Bit 63 gives the beat number, so a
receiver can realign after a core reset that cut a result short. A beat is
transferred in a cycle with evt_valid and evt_ready both high. evt_valid
stays high and evt_data stable until the beat is taken. Back-pressure can
be held for any time. The core starts no new event while a result waits
to enter the output register, so no result is lost.

Beat 0:

==========  ========  ==================================================
bits        field     meaning
==========  ========  ==================================================
63          beat      0
62:57                 0
56:48       lag       best lag t*, 0 to 511
47:24       amp_b     amplitude of template B, signed, saturated
23:0        amp_a     amplitude of template A, signed, saturated
==========  ========  ==================================================

Beat 1:

==========  ========  ==================================================
bits        field     meaning
==========  ========  ==================================================
63          beat      1
62:52                 0
51          empty     the lag window was empty; other fields are 0
50          bin_sat   a whitening, correlation or packing result
                      saturated in the bin stage
49          chi_sat   the output chi-square saturated
48          amp_sat   an amplitude saturated
47:16       chi2      chi-square at t*, signed, saturated
15:0        number    result number, 0 for the first after rst_core_n
==========  ========  ==================================================

AHB-Lite
--------

Only 32-bit transfers are accepted. A NONSEQ or SEQ transfer with another
size, to an unmapped address, or refused as stated below gets the two-cycle
ERROR response and changes nothing. IDLE and BUSY get a zero-wait OKAY.
Register reads and writes insert wait states while the request crosses to
clk_core and back.

Writes to tables, SHIFTS, LAG_WINDOW and MINV are accepted only while
CTRL.ENABLE is 0 and STATUS.BUSY is 0. Table reads follow the same rule,
because the sequencer owns the table ports while it runs. CTRL, the counters
and every register read are accepted at any time.

Registers:

=======  ==============  ====  ================================================
offset   name            type  bits
=======  ==============  ====  ================================================
0x0000   ID              RO    0x4F465031
0x0004   CTRL            RW    0 ENABLE: start events on complete records
0x0008   STATUS          RO    0 BUSY: an event is in progress;
                                1 RECORD: a complete record waits;
                                2 BIN_SAT: bin_sat of the last result of
                                the lag stage, which can still wait to
                                enter the output register
0x000C   SHIFTS          RW    5:0 WHITEN_SHIFT, 11:6 CORR_SHIFT,
                                17:12 CHI_ALIGN_SHIFT, 23:18 AMP_SHIFT,
                                29:24 CHI_OUT_SHIFT
0x0010   LAG_WINDOW      RW    8:0 LAG_LO, 24:16 LAG_HI
0x0014   MINV0           RW    15:0 M00, 31:16 M01
0x0018   MINV1           RW    15:0 M11
0x001C   EVENT_COUNT     RO    15:0 results produced, wraps
0x0020   TRUNC_COUNT     RC    15:0 truncated records, saturates
0x0024   DISCARD_COUNT   RC    15:0 discarded records, saturates
0x0028   NOSTART_COUNT   RC    15:0 samples without a start, saturates
0x002C   EXPONENTS       RO    4:0 forward exponent E, 12:8 inverse exponent,
                                both of the last result of the lag stage,
                                which can still wait to enter the output
                                register
=======  ==============  ====  ================================================

RC counters are cleared by any write. An increment in the same cycle as the
clearing write leaves the counter at 1. Unused bits read 0.

Tables, each 64-bit word at two addresses (bits 31:0 at the lower):

===============  ============  ===============================================
address          table         macro
===============  ============  ===============================================
0x4000-0x4FFF    COV0          u_cov_buf[0], 512 words
0x5000-0x5FFF    COV1          u_cov_buf[1], 512 words
0x6000-0x6FFF    TPL_A         u_tpl_buf[0], 512 words
0x7000-0x7FFF    TPL_B         u_tpl_buf[1], 512 words
0x8000-0x81FF    TWIDDLE       u_twd_buf, 64 words
===============  ============  ===============================================

A write of one half changes only that half, through the macro's bit mask.

Resets
------

Each reset clears its own domain at once and is used directly there, so a
port accepts a transfer in the first cycle after its reset ends. Where a
reset enters another domain it passes a two-stage reset synchronizer.

==========  ===================================================================
reset       effect
==========  ===================================================================
rst_core_n  Sequencer idle, CTRL.ENABLE 0, registers and counters cleared,
            result number 0, evt_valid low at once (a result being sent is
            lost). Record state empty, a partial record dropped without a
            count. Table contents become undefined, because an access can be
            cut short by the asynchronous reset, and must be reloaded before
            ENABLE is set. In the hclk domain, NONSEQ and SEQ get ERROR until
            three hclk cycles after the release. In the clk_smp domain,
            samples are discarded uncounted until three clk_smp cycles after
            the release. When hresetn or rst_smp_n was also low, that port
            can accept these transfers or samples, and they are served after
            the release.
hresetn     AHB front end idle, a transfer in progress is abandoned. A
            request already passed to clk_core completes there; its response
            is dropped.
rst_smp_n   FIFO write side cleared. A partial record is dropped and
            TRUNC_COUNT + 1. A complete record and an event in progress are
            kept.
==========  ===================================================================

Every reset must be held low for at least 400 ns (eight clk_smp cycles),
which covers the synchronizers and the crossing handshakes of all three
clocks.

Modes
-----

In func, scan_en and scan_mode are 0. In shift, both are 1, all three
clocks run at 25 MHz, the resets are held high, clock gates are open through
their test input and SRAM enables are held off.

==========  =====================================================================
input       effect when 1
==========  =====================================================================
scan_en     opens every clock gate through its test input and selects the scan
            input of every flop
scan_mode   holds the enable of every SRAM macro off, so that neither a shift
            nor a capture cycle with scan_en at 0 reads or writes a macro
==========  =====================================================================

A tester keeps scan_mode at 1 for the whole test, including capture cycles.
