Esterhazy-RSMP channel strip: interface
=======================================

This is what integration sees of ``rsmp``: its ports, its register map, and the outcome wherever
two requests can meet on one resource. The behaviour behind it is in the specification
(*Esterhazy-RSMP channel strip: specification*).

Ports
-----

West edge, north to south in this order. Egress leaves the east edge, lane 0 northmost. No pin is
placed on the long edges.

==================  =====  ======  =========  ==========================================================
Port                Dir    Width   Clock      Use
==================  =====  ======  =========  ==========================================================
reg_req             in     1       cfg_clk    register request, four-phase
reg_we              in     1       cfg_clk    1 write, 0 read; stable while reg_req is high
reg_addr            in     8       cfg_clk    byte address; stable while reg_req is high
reg_wdata           in     32      cfg_clk    write data; stable while reg_req is high
reg_ack             out    1       cfg_clk    acknowledge
reg_rdata           out    32      cfg_clk    read data, valid while reg_ack is high
clkstop_core_req    in     1       async      stop request for core_clk
clkstop_core_ack    out    1       core_clk   stop acknowledge for core_clk
clkstop_ing_req     in     1       async      stop request for ing_clk
clkstop_ing_ack     out    1       ing_clk    stop acknowledge for ing_clk
core_clk            in     1       --         core clock, 80 MHz
ing_clk             in     1       --         ingest clock, 100 MHz
cfg_clk             in     1       --         register clock, 25 MHz
core_rst_n          in     1       async      core reset, active low
ing_rst_n           in     1       async      ingest reset, active low
cfg_rst_n           in     1       async      register reset, active low
trj_data            in     64      core_clk   segment beat
trj_valid           in     1       core_clk   segment beat valid
trj_ready           out    1       core_clk   segment beat ready
ing_tdata           in     96      ing_clk    four input samples
ing_tvalid          in     1       ing_clk    input beat valid; no back-pressure
scan_en             in     1       shift      scan shift enable
test_mode           in     1       static     test mode: opens the root gates, resets from the ports
scan_in             in     8       shift      chain inputs
scan_out            out    8       shift      chain outputs
egr_tdata           out    96      core_clk   four output samples
egr_tuser           out    4       core_clk   bit k is 1 when sample k is valid
egr_tvalid          out    1       core_clk   output beat valid; no back-pressure
==================  =====  ======  =========  ==========================================================

Sample k of a beat is bits [24k+23:24k], I in the upper 12 bits, both two's complement. An
invalid sample carries zero data.

The trajectory port transfers a beat in each ``core_clk`` cycle in which ``trj_valid`` and
``trj_ready`` are both high. ``trj_data`` must be stable while ``trj_valid`` waits for
``trj_ready``. ``trj_valid`` may fall again without a transfer. A segment is three beats (see the
specification, *Trajectory segments*).

Register port
-------------

A transfer is a four-phase handshake on ``cfg_clk``. The host raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable; the block performs the access and raises ``reg_ack``, with
``reg_rdata`` valid for a read; the host lowers ``reg_req``; the block lowers ``reg_ack``. The next
request may rise once ``reg_ack`` is low. Only one access is ever in progress, so the order of
accesses is the order of the handshakes. ``reg_rdata`` is 0 after a write and while ``reg_ack`` is
low.

Registers
---------

Addresses are byte addresses of 32-bit registers, decoded in full: an address that is not a
multiple of 4 is not listed. Bits not listed read 0 and ignore writes. An address not listed reads
0 and ignores writes, and is acknowledged like any other.

=======  ===============  ======  ============  =====================================================
Address  Name             Access  Reset         Contents
=======  ===============  ======  ============  =====================================================
0x00     CTRL             W       --            bit 0 RESTART: write 1 to restart the channel; reads 0
0x04     STATUS           R/W1C   0             see below
0x08     IDLE_CYCLES      RW      16            [7:0] idle ``ing_clk`` cycles before an ingest stop
0x0C     DOPPLER_OFFSET   RW      0             [31:0] frequency offset, 2^-32 turn per sample
0x10     DOPPLER_RATIO    RW      0             [31:0] signed, 2^-24 turn per sample per unit of S - 1
0x14     RESUME_LAG       RW      64            [13:0] samples of margin to rebuild after an underrun
=======  ===============  ======  ============  =====================================================

STATUS:

===  ==============  ========  ===================================================================
Bit  Name            Kind      Set when
===  ==============  ========  ===================================================================
0    UNDERRUN        sticky    the pointer held for an underrun after warm-up
1    OVERRUN         sticky    a FIFO pop was refused because it would overwrite a needed sample
2    FIFO_OVF        sticky    a beat pair found the FIFO full and was lost
3    ING_DROP        sticky    a beat met the closed ingest clock gate at the fourth ``ing_clk``
                               edge or later after the one at which ``clkstop_ing_ack`` rose,
                               and was lost
4    SEG_UNDERFLOW   sticky    a segment ended with the segment queue empty
8    WARMUP_DONE     live      a valid egress sample has left since the restart
9    RESTART_BUSY    live      a restart command is in progress
10   CFG_BUSY        live      a configuration copy to the core or ingest domain is pending or
                               in flight
===  ==============  ========  ===================================================================

Writing 1 to a sticky bit clears it. An event that arrives in the same ``cfg_clk`` cycle as the
write that clears its bit wins: the bit stays set. The sticky bits are reset by ``cfg_rst_n``, and
held at 0 while RESTART_BUSY is high and while a core or ing reset, seen on ``cfg_clk`` through a
two-flop synchronizer, is asserted; events in that window are not recorded. The live bits follow
their source. IDLE_CYCLES takes values 13 to 255 under the chip contract; the register stores any
8-bit value. RESUME_LAG takes values up to 4,073; a larger one can hold the pointer until the next
restart.

Where requests meet
-------------------

A stop request is seen through a two-flop synchronizer, at the second or third edge of its
domain's free-running clock after the port changes.

====================================================  ===============================================
Case                                                  Outcome
====================================================  ===============================================
write to a field while its copy is in flight          the field is marked pending again and a second
                                                      copy follows with the newest value
two writes to one field before a copy starts          one copy, with the second value
event and W1C of the same sticky bit together         the bit stays set
CTRL.RESTART while RESTART_BUSY is high               ignored; the running restart completes
CTRL.RESTART while core_clk is stopped                RESTART_BUSY stays high until the clock runs
CTRL.RESTART while ing_clk is stopped                 RESTART_BUSY stays high until the clock runs
CTRL.RESTART after beat 0, or beats 0 and 1, of a     the beats are dropped; the first beat after
segment                                               the restart is beat 0 of a segment
write to IDLE_CYCLES during an ing reset              the copy follows once the ing reset ends
stop request during a domain reset                    the stop starts when the reset ends
stop request falls, seen before the gate closes       the stop is abandoned: the gate stays open
                                                      and ack does not rise
stop request falls, seen after the close, before ack  the gate opens again and ack does not rise
stop request falls before ack rises, seen after it    the stop ends as any stop: the gate opens, then
                                                      ack falls; an ingest beat that met the closed
                                                      gate meanwhile is kept (see ING_DROP)
core reset during a core stop                         the core is reset; ack follows the request
ing and core reset together                           one restart of the channel
segment beats while trj_ready is low                  not transferred; the beat waits
====================================================  ===============================================
