Esterhazy-RSMP channel strip: specification
============================================

The channel strip ``rsmp`` delays and time-compresses a 320 MS/s complex sample stream along a
satellite pass. Samples arrive four per beat on the ingest stream (``ing_clk``), cross into the core
(``core_clk``, 80 MHz) through an asynchronous FIFO, and are written into a history of 4,096
samples held in eight SRAM banks. The trajectory unit advances a fractional read pointer from a
list of segments received on the trajectory port. Each core cycle, four lanes interpolate four
output samples from the history with a piecewise-parabolic Farrow filter, rotate them by a carrier
Doppler phase, and hand them to the egress stream. A request/acknowledge register port on
``cfg_clk`` holds configuration and status.

The ports and registers are listed in the interface description (*Esterhazy-RSMP channel strip:
interface*). This document gives the behaviour, the number formats and the exact arithmetic. The
reference model follows it bit for bit.

Notation: ``>>>`` is an arithmetic (floor) right shift, ``mod`` gives a non-negative result, and
``sx(v, n)`` reads the n-bit value v as two's complement. ``COEF_W`` is the coefficient width
parameter (12 planned, 10 to 14 allowed).

Sample numbering
----------------

A sample is 24 bits: I in bits [23:12] and Q in bits [11:0], each 12-bit two's complement. Sample k
of a beat is in bits [24k+23:24k] of ``ing_tdata`` or ``egr_tdata``.

After a restart (see Restart and resets), input samples are numbered from 0 in arrival order: beat b
carries input samples 4b to 4b+3. Egress beats are numbered from 0 in the order in which they are
issued, and egress beat t carries egress samples 4t to 4t+3. Only beats with ``egr_tvalid`` high
are counted. Because every rule below is stated in sample numbers, the sequence of egress beats is
a function of the input samples, the segment list and the configuration alone. Ingest gaps, clock
stops and the phase of the three clocks change when a beat leaves, never what it carries.

Ingest and history
------------------

The ingest register takes every beat with ``ing_tvalid`` high. The pair packer joins beat 2m and
beat 2m+1 into FIFO word m (input samples 8m to 8m+7, sample 8m+j in bits [24j+23:24j]). The FIFO
holds 8 words (16 beats). A beat that completes a word while the FIFO is full is lost together with
its partner, and sets the sticky status FIFO_OVF. The chip contract (see Clock stop) keeps this from
happening in normal use.

The history holds input sample i in bank (i mod 8), word ((i div 8) mod 512), bits [23:0]; bits
[31:24] are written 0. One FIFO word per core cycle is written to all eight banks at one word
address. The write count ``W`` is the number of input samples written since the restart, modulo
2^14 (it steps by 8). The fill count ``FILL`` is the same number saturated at 16,383.

A word counts as written from the core clock edge after the edge at which its write is issued to
the banks. A bank is read only for a sample that is already written (the same test as the warm-up
flag below); a sample before input sample 0 is not read, since it is flagged invalid anyway. So a
read at the same edge as the write of the same word never occurs, also during warm-up at a large
delay, where such a sample can map to the word being written. The RTL asserts this.

Trajectory segments
-------------------

A segment describes the trajectory over a number of egress beats. It is sent as three beats on the
trajectory port (``trj_data`` with ``trj_valid``/``trj_ready``), in this order:

====  ===========  ======  =============================================================
Beat  Bits         Field   Meaning
====  ===========  ======  =============================================================
0     [63:32]      LEN     length in egress beats, unsigned; 0 means 2^32
0     [31:0]       DDR     D'', change of D' per egress beat, signed, unit 2^-56
1     [47:0]       DR      D', delay rate in samples per sample, signed, unit 2^-56
1     [63:48]      --      ignored
2     [39:0]       DLY     D, residual delay in samples, unsigned, unit 2^-26, modulo 2^14
2     [63:40]      --      ignored
====  ===========  ======  =============================================================

``|DR|`` must be below 2^47 (a rate below 1/512), which covers the ±40 ppm of a LEO pass with a wide
margin. D is the offset between egress and input numbering at the segment's first egress sample,
accumulated over the whole pass and carried modulo 2^14: the segment starts at egress sample 4N,
with N the egress beats issued since the restart, and reads input position 4N - D. The upstream
delay line keeps the real offset W - P inside the history by adding or omitting beats; D then
changes by the same number of samples, so the pointer stays continuous across a re-centring.

The segment queue holds four segments. The segment that the pointer runs is not one of them, also
while the pointer waits for that segment's first samples. ``trj_ready`` is high when the queue can
take a whole segment and the core is not quiescing for a clock stop, in reset, restarting or
reloading its configuration.

Read pointer
------------

The trajectory unit keeps this state, updated once per issued egress beat:

==========  =====  ==============================================================================
Name        Bits   Format
==========  =====  ==============================================================================
P           40     position, unsigned, 14 integer and 26 fraction bits, modulo 2^14 samples
PL          30     further fraction of the position, unit 2^-56
C           1      carry from PL, added into P at the next beat
S           58     step per sample, unsigned, 2 integer and 56 fraction bits (S = 1 - D')
A           33     change of S per beat, signed, unit 2^-56 (A = -D'')
N           12     egress beats since the restart, modulo 2^12
COUNT       32     beats left in the current segment
PHI         32     carrier phase at the beat's first sample, unsigned, unit 2^-32 turn
==========  =====  ==============================================================================

The true position is P + C·2^-26 + PL·2^-56. Carrying the low fraction separately keeps the full
resolution of S in the position, so the delay does not drift within a long segment.

Egress beat t uses the state as it stands before its update:

* lane positions ``X_k = (P + k·SH) mod 2^40`` for k = 0 to 3, with ``SH = S >> 30`` (S to 26
  fraction bits);
* lane k's integer position ``M_k = X_k >> 26`` (14 bits) and fraction
  ``MU_k = (X_k >> (26 - COEF_W)) mod 2^COEF_W``;
* the window base ``I0 = M_0``; the beat reads input samples I0 - 1 to I0 + 6 (modulo 2^14), one from
  each bank, and lane k uses samples M_k - 1, M_k, M_k + 1 and M_k + 2, which lie in that window
  because S is below 1.25;
* the frequency word F and the phases of the Doppler section below.

After an advance: ``{C', PL'} = PL + (4S mod 2^30)``, ``P' = (P + (4S >> 30) + C) mod 2^40``,
``S' = (S + A) mod 2^58``, ``N' = N + 1``, ``COUNT' = COUNT - 1``, ``PHI' = (PHI + 4F) mod 2^32``.

When COUNT reaches 0, the next beat starts the next segment instead. A segment load sets
``P = (N·2^28 - DLY) mod 2^40`` (that is 4N - D), ``PL = 0``, ``C = 0``, ``S = (2^56 - DR) mod 2^58``,
``A = -DDR``, ``COUNT = LEN``, and leaves N and PHI as they are. The restart loads the first
segment with N = 0 and PHI = 0.

Hold
----

In each core cycle the trajectory unit does exactly one of four things: it advances, it loads a
segment, it restarts, or it holds. A hold issues no beat and freezes P, PL, C, S, A, N, COUNT and
PHI together. It holds when:

* **underrun**: the window's last sample is not yet written, that is ``sx((W - 1) - (I0 + 6), 14) < 0``;
* **starved**: after an underrun, it goes on holding until ``sx(W - (I0 - 1), 14) >= RESUME_LAG``
  (register RESUME_LAG, default 64 samples; RESUME_LAG is compared as a non-negative number with
  the signed lag, so a value of 8,192 or more holds until the next restart). This rebuilds a margin after the history ran empty, so
  that ordinary ingest gaps don't cause a bubble each;
* **segment underflow**: the current segment has ended and the queue is empty. The next segment then
  loads as if it had come on time (N counts beats, not cycles). The same wait, before the first
  segment after a restart, is not an underflow;
* the core is restarting, or is waiting for the configuration reload after a core reset.

Sticky status UNDERRUN is set when an underrun hold starts after a beat with a valid sample has
been issued, and SEG_UNDERFLOW when a segment underflow starts (also when the last segment of a
list ends and no further segment follows). A hold shows at egress as a cycle with
``egr_tvalid`` low.

Warm-up and overrun
-------------------

Egress sample 4t+k is valid when its whole window has been written since the restart:
``(W - (M_k - 1)) mod 2^14 <= FILL``, with W and FILL as they stand in the beat's pointer cycle. A
sample that fails is flagged invalid (``egr_tuser[k]`` = 0) and carries zero data. No other case
flags a sample invalid. Because the hold rules keep the window behind W, and the overrun rule keeps
it less than 2^14 samples behind, the flag depends only on the sample numbers: sample 4t+k is
invalid exactly when M_k - 1, unwrapped, lies before input sample 0. WARMUP_DONE rises with the
first valid egress sample after a restart.

The FIFO is popped into the history only while the write cannot overwrite a sample that a window
still needs. In the cycle of a pop the written word replaces input samples W - 4,096 to W - 4,089.
A pop is allowed when ``FILL + 8 <= 4,096`` (nothing written is overwritten), or when
``sx(W - (I0 - 1), 14) <= LAG_MAX`` with ``LAG_MAX = 4,072`` (the signed form lets the FIFO
drain while the pointer waits on an underrun). I0 here is the window of the oldest
beat not yet read from the banks; the pipeline from the pointer to the bank read is short enough
(at most four cycles) that the pointer's own window can stand for it, with the 16 samples between
4,088 and LAG_MAX as margin. A pop refused while a word waits sets sticky OVERRUN.

The residual delay W - P then lies in the range that the history covers. With the lag jittering by
up to 8 samples as whole words are written, the **usable residual delay is 4,060 samples**: up to
it no pop is ever refused, and the FIFO never fills while ingest keeps the mean rate.

Doppler
-------

The frequency word of beat t, in units of 2^-32 turn per sample, is

``F = (DOPPLER_OFFSET + ((sx(DOPPLER_RATIO, 32) · DS) >>> 32)) mod 2^32``,
``DS = sx((S - 2^56) >>> 16, 32)``,

that is F = DOPPLER_OFFSET + DOPPLER_RATIO·(S - 1), with DS the step's deviation in units of 2^-40
and DOPPLER_RATIO in units of 2^-24 (a 25 GHz carrier at 320 MS/s is 78.125, so 40 ppm gives
1 MHz). S is the step of the same beat. Sample 4t+k takes the phase ``THETA = (PHI + k·F) mod 2^32``
in turns, and the next beat's PHI is PHI + 4F. Each lane therefore holds the exact per-sample phase
at every beat, also while F changes.

Interpolation
-------------

For each of I and Q, with lane k's samples ``XM1, X0, X1, X2`` (at M_k - 1 to M_k + 2) and
``MU = MU_k``, the piecewise-parabolic Farrow filter with alpha = 1/2 computes, in Horner form:

::

  C2 = XM1 - X0 - X1 + X2
  C1 = 3·X1 - XM1 - X0 - X2
  T1 = (C2 · MU) >>> COEF_W
  T2 = ((T1 + C1) · MU) >>> COEF_W
  Y2 = T2 + 2·X0

Y2 is twice the interpolated value (one fraction bit). At MU = 0 it is exactly 2·X0.

Rotation
--------

The cosine and sine of THETA are computed by CORDIC to COEF_W bits (W below stands for COEF_W):

1. Quadrant: ``Q = ((THETA + 2^29) >> 30) mod 4``, ``Z = sx((THETA - Q·2^30) mod 2^32, 32)`` (within
   ±1/8 turn).
2. Angle: ``Z0 = Z >>> (28 - W)``, in units of 2^-(W+4) turn.
3. Start: ``X = XK``, ``Y = 0``, with ``XK = (KG · (2^(W-1) - 6)) >> 32`` and ``KG = 2608131496``
   (the CORDIC gain 0.60725 in units of 2^-32).
4. For i = 0 to W - 1: if Z ≥ 0 then ``X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - AT_i`` else
   ``X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + AT_i``, with
   ``AT_i = (ATAN32_i + 2^(27-W)) >> (28 - W)``.
5. Quadrant turn: Q = 0 gives (COS, SIN) = (X, Y); Q = 1 gives (-Y, X); Q = 2 gives (-X, -Y); Q = 3
   gives (Y, -X).

``ATAN32_i`` is atan(2^-i)/(2·pi) in units of 2^-32 turn, rounded: 536870912, 316933406, 167458907,
85004756, 42667331, 21354465, 10679838, 5340245, 2670163, 1335087, 667544, 333772, 166886, 83443.
The margin of 6 in XK keeps COS and SIN inside W-bit two's complement for every angle and every W
from 10 to 14 (an exhaustive sweep of Z0 finds at most 2^(W-1) - 1); their magnitude lies a few
units below 2^(W-1). The rotation therefore scales by slightly less than one, so at MU = 0 and
THETA = 0 the output is X0 less a few units of gain and crosstalk, while Y2 itself is exactly 2·X0.

The lane then rotates the interpolated sample by THETA and scales it back:

::

  RI = Y2_I · COS - Y2_Q · SIN
  RQ = Y2_I · SIN + Y2_Q · COS
  OI = sat12((RI + 2^(W-1)) >>> W)
  OQ = sat12((RQ + 2^(W-1)) >>> W)

``sat12`` limits to -2,048 to 2,047. The egress sample is {OI, OQ}, or zero when it is invalid.

Latency and throughput
----------------------

Every issued beat leaves on ``egr_tdata`` a fixed number of core cycles after its read address
reaches the SRAMs, and holds and bubbles do not change that number. The latency L from the edge
that presents the read address at the banks to the edge that loads the egress register is
12 core cycles; the requirement is at most 14. An RTL assertion ties each issued read to its
egress beat. The egress stream carries four samples per core cycle whenever no hold is in force,
so the throughput is four samples per core cycle.

Configuration crossing
----------------------

The register file lives on ``cfg_clk``. DOPPLER_OFFSET, DOPPLER_RATIO and RESUME_LAG are copied
to shadow registers in the core, and IDLE_CYCLES to a shadow register in the ingest clock domain,
each by a four-phase request/acknowledge handshake. A write to any of these fields marks the
copy pending; the next handshake carries every field of that domain together. The receivers and
shadows run on the free-running branch of their clock, so an update completes while the domain is
stopped. The two DOPPLER fields are read at different pipeline stages, so a change while beats are issued
can give one beat a mix of old and new values. Software therefore writes Doppler settings while the
pointer holds (after a restart or a reset, before it sends the segments that use them) and waits
for CFG_BUSY to fall.

After a core reset, the core asks the register file to send every core field again, and holds
``trj_ready`` low and the pointer still until that reload has completed. An ing reset resets the ingest shadow
to its default, and the ingest side likewise asks for IDLE_CYCLES again. A cfg reset alone resets
the register file and status and leaves the core's and ingest's shadow settings in force; it starts
no reload, so the registers then read their defaults while the shadows keep the older values until
the next write.

Restart and resets
------------------

A restart clears the pair packer, both sides of the FIFO, W, FILL, the segment queue, the
pointer state and the valid flags of every beat in flight, and numbering starts again from 0.
Beats of a segment that the trajectory port took before the restart are dropped with the queue,
also when they are fewer than three: the first beat taken after the restart is beat 0 of a segment.
A restart is started by any of:

* ``core_rst_n`` low;
* ``ing_rst_n`` low;
* writing 1 to CTRL.RESTART.

For the register command, the core asks the ingest side to clear its packer and FIFO write side
through a request/acknowledge handshake, and STATUS.RESTART_BUSY is high until both sides are clear.
The upstream must stay paused from the write of CTRL.RESTART until RESTART_BUSY reads 0, and send
the segment list after that.

Each reset port is asserted asynchronously in its own domain and released through a two-flop
synchronizer on that domain's free-running clock. Another domain sees it through a two-flop
synchronizer on its own free-running clock, asserted and released at the second or third edge of
that clock after the port changes: the core sees ``ing_rst_n``, the ingest side ``core_rst_n``, and
the cfg domain both. Each side of the FIFO is cleared by its own domain's reset or by the other
domain's, and the sticky status bits are held at 0 during a core or ing reset. The clear and the
hold that another domain's reset sets therefore change only at edges of the domain that uses them.
Each stop controller reads its own domain's synchronized reset through a further two-flop
synchronizer, so that the level it sees also changes only at clock edges. With ``test_mode`` high
the reset synchronizers are bypassed, and each domain takes its own reset and the others' straight
from the ports. A cfg reset touches only the register file, its status, and the cfg side of the
configuration and status crossings.

Every reset must be held low for at least **8 cfg_clk cycles (320 ns)**. That covers two-flop
synchronizers in every domain and the handshakes that a reset must clear, with every clock
running. A reset applied while its domain's clock is stopped is asserted there at once, and the
other domains see it at edges of their free-running clocks, which never stop. No port accepts a
transfer while the logic behind it is in reset: ``trj_ready`` and ``reg_ack`` are low, ingest
beats are dropped, and ``egr_tvalid`` is low. After ``core_rst_n`` or ``ing_rst_n`` rises, beats
at the first two ``ing_clk`` edges are still dropped (none with ``test_mode`` high).

Clock stop
----------

Each of ``ing_clk`` and ``core_clk`` has a root clock gate and a free-running twin. A stop follows
a four-phase handshake: ``clkstop_<domain>_req`` rises, the block quiesces the domain, the gate
closes, ``clkstop_<domain>_ack`` rises; then the request falls, the gate opens and the acknowledge
falls.

* **core**: ``trj_ready`` falls, so no trajectory transfer is in flight when the gate closes.
  ``egr_tvalid`` is forced low by a register on the free-running branch in the same cycle that the
  gate closes. Pipeline contents stay frozen and flow out after the restart of the clock.
* **ing**: after the synchronized request, the controller waits until ``ing_tvalid`` has been low
  for IDLE_CYCLES consecutive ``ing_clk`` cycles, counted on the free-running branch from the
  synchronized request, and then closes the gate. The input register has then drained into the FIFO.
  From the close of the gate through the third ``ing_clk`` edge after the one at which the
  acknowledge rose, a beat that meets the closed gate is taken into a one-beat register on the
  free-running branch and passed on with one pulse of the gated clock. It is not lost and sets no
  ING_DROP. A beat that meets the closed gate at a later edge is lost and sets sticky ING_DROP.

A request may be withdrawn before its acknowledge rises. If the synchronized request falls before
the gate has closed, the stop is abandoned: the gate stays open and the acknowledge does not rise.
If it falls after the gate closed but before the acknowledge rose, the gate opens again and the
acknowledge does not rise. The acknowledge rises only while the synchronized request is high. A
request that falls within the synchronizer's delay before the gate closes can be seen only after the
acknowledge has risen, so the gate can close and the acknowledge rise while the upstream has already
resumed. The ingest window above keeps the beats of that time. The stop then ends as any stop: the
request is low, the gate opens and the acknowledge falls. A core stop loses no beat in any of these
cases, since ``trj_ready`` is low and the pipeline is frozen. A stop request shorter than two cycles
of its domain's clock may be missed, and then no stop follows.

Through a domain reset the controller follows the synchronized request: the acknowledge never
falls while the request is high, nor rises while it is low. For that reason the stop controller's
registers have no asynchronous reset: they run on the free-running branch and read the domain's
reset as a level (see Restart and resets). In reset with the request low, the controller returns
to run (gate open, acknowledge low). With the request high it keeps or completes a stop already
started, and a stop requested during the reset starts when the reset ends. At power-up the chip
holds both stop requests low during the first reset.

Chip contract:

* The chip's clock controller pauses the upstream stream from either stop request while the request
  or the acknowledge is high.
* The upstream reacts to a pause or a resume within 12 ``ing_clk`` cycles. IDLE_CYCLES must exceed
  that latency, so its legal range is 13 to 255; the default is 16.
* While streaming, the upstream never leaves IDLE_CYCLES idle cycles in a row, and keeps the mean
  rate of one beat per core cycle. It may send at most one beat per ``ing_clk`` cycle.
* After a pause the upstream resumes with the next sample at the core's rate. It never makes up the
  paused time; a stop of ``ing_clk`` is bridged by the history and then by holds.
* A reset, a restart or a core stop with ingest running is preceded by a pause.

The FIFO's 16 beats cover the 12-cycle pause latency and the bursts of the mean rate against the
100 MHz ingest clock.

Modes and scan
--------------

======  =======  =========  ==================================================================
Mode    scan_en  test_mode  Clocks
======  =======  =========  ==================================================================
func    0        0          core_clk 12.5 ns, ing_clk 10.0 ns, cfg_clk 40.0 ns
shift   1        1          every clock 40 ns
======  =======  =========  ==================================================================

With ``test_mode`` high both root gates are open and each domain's reset comes straight from its
port. Scan uses mux-D flip-flops everywhere except the synchronizer stages, in eight chains by
domain: six for core_clk, one for ing_clk and one for cfg_clk, ``scan_in[i]`` to ``scan_out[i]``.
The chains are stitched in the layout; in the RTL ``scan_out`` is tied low.
