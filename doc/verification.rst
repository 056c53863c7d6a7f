Esterhazy-RSMP channel strip: verification
==========================================

The channel strip is verified by a self-checking top-level testbench, ``tb/rsmp_tb.sv``, which
drives ``rsmp`` through its ports alone and compares every egress beat with a bit-exact reference
model, ``model/rsmp_model.py``. Both were written from the specification (*Esterhazy-RSMP channel
strip: specification*) and the interface description (*Esterhazy-RSMP channel strip: interface*),
apart from the RTL. The model turns a list of input samples, a segment list and the Doppler
settings into the expected egress beats; ``model/gen_cases.py`` runs it and writes the vectors of
every bench run to ``tests/cases/<run>/``.

Reference model
---------------

The model works in sample index. Egress beat t reads the pointer state before its update, computes
the lane positions X_k, the window, MU_k, the frequency word F and the lane phases, runs the Farrow
filter, the CORDIC and the rotation, and then advances P, PL, C, S, N, COUNT and PHI exactly as the
specification writes them, with Python integers that never overflow. A segment load sets
P = 4N - D, S = 1 - D' and A = -D''. Holds, clock stops and ingest gaps change only when a beat
leaves, so they are not modelled.

A sample is flagged invalid when its first tap M_k - 1 lies before input sample 0. The hardware
decides this from W and FILL (specification, *Warm-up and overrun*); because the hold rules keep
every window behind W and the overrun rule keeps it within 2^14 samples of W, the two agree. The
model unwraps the 14-bit position along the pointer's path from the restart, each beat taking the
value nearest to the previous one.

A segment may carry new DOPPLER_OFFSET and DOPPLER_RATIO values, which take effect from its first
beat. The bench makes this exact by writing the values while the pointer holds at the end of the
previous segment and sending the segment only after CFG_BUSY reads 0.

``model/test_rsmp_model.py`` holds the model's own tests (pytest, 33 tests, all passing):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Test
     - Checks
   * - test_farrow_mu_zero_returns_x0
     - Y2 = 2·X0 at MU = 0 for random taps, COEF_W 10 to 14
   * - test_farrow_linear_ramp_is_exact, test_farrow_parabola_midpoint,
       test_farrow_against_real_arithmetic
     - a ramp is interpolated exactly, a hand-worked parabola, random taps within one unit of the
       real-valued filter
   * - test_cordic_against_math (COEF_W 10 to 14)
     - COS and SIN against math.cos and math.sin scaled by the CORDIC magnitude, within COEF_W - 2
       units
   * - test_cordic_fits_coefficient_width (COEF_W 10 to 14), test_cordic_quadrant_axes
     - every reduced angle in every quadrant gives COS and SIN inside COEF_W bits; the quadrant
       turns
   * - test_rotation_saturates, test_rotation_by_zero_keeps_sample
     - rounding, saturation and the gain at zero phase
   * - test_delay_closed_form (4 cases)
     - with constant D' and D'' = 0, sample n reads n - D - D'·(n - 4·N0), within (k + 2)·2^-26 below
       the exact value
   * - test_delay_closed_form_with_acceleration
     - the same with D'' not 0, against exact rational arithmetic
   * - test_segment_load_reads_4n_minus_d
     - P = 4N - D after N has wrapped at 2^12 and D at 2^14
   * - test_pl_carry_has_no_drift
     - over 200,000 beats (P + C)·2^30 + PL equals the exact position at every beat; a pointer without
       PL drifts by more than 1,000 units of 2^-26
   * - test_warmup_flag_small_and_large_delay, test_warmup_flag_fractional_delay,
       test_warmup_again_after_delay_step_back
     - exactly D + 1 invalid samples for D = 0, 1, 3, 100 and 4,060, all with zero data; a fractional
       D; invalid samples again after a delay step back past input sample 0
   * - test_frequency_word_and_phase, test_segment_config_takes_effect_at_its_first_beat
     - F against DOPPLER_RATIO·(S - 1), THETA = PHI + k·F, and the next beat's phase continuing from
       the last sample
   * - test_egress_at_zero_phase_and_integer_delay_repeats_input
     - egress repeats the input at an integer delay and zero phase
   * - test_segment_beats_round_trip, test_missing_input_is_an_error
     - port encoding, LEN = 0 as 2^32, a window past the given input
   * - test_committed_vectors_are_current
     - the files in tests/cases equal a fresh generation

Test vectors
------------

Each run's folder holds six files for ``$readmemh``. Their first line says that the generator
wrote them. Regenerate with ``python3 model/gen_cases.py``; ``--check`` compares a fresh
generation with the committed files.

=============  ==========================================================================
File           Contents
=============  ==========================================================================
plan.hex       the number of epochs, then 16 words per epoch: where its input, segments
               and expected beats start and how many there are, its register settings,
               flags, ingest delay, the beat at which the bench cuts it short, its first
               valid and first fully valid beat
input.hex      input beats, 96 bits, sample k in bits [24k+23:24k]; after an epoch's own
               input, the beats that a full FIFO must drop, if any
segments.hex   three 64-bit trajectory beats per segment
control.hex    four words per segment: wait for a drained queue, send late, new Doppler
               values, written while core_clk is stopped or twice, or fill history and
               FIFO to an exact count
expected.hex   {tuser, tdata} of every egress beat, 100 bits
window.hex     the input index of each beat's first window sample, I0 - 1
=============  ==========================================================================

An epoch is the stream from one restart of the channel to the next. Each epoch's input is cut to
the whole FIFO words that its windows need, so the upstream never runs far ahead of the pointer
at the end of a run.

Testbench
---------

core_clk runs at +period_ns (12.5 ns by default), ing_clk at 10 ns and cfg_clk at 40 ns, each
with a random start phase. ing_clk and cfg_clk are moved off their nominal periods by up to
±0.25 % at random, so that their phase against the other clocks sweeps through every value within
a run. The plusargs are +test=NAME and an optional +seed=N, which reseeds ``$urandom``.

Drivers:

* Ingest: the upstream sends one beat per core_clk period on average with random gaps of at most
  five ing_clk cycles, never more than one beat per ing_clk cycle. It pauses within 12 ing_clk
  cycles of either stop request rising and resumes without making up the paused time. In most
  parts of the runs it stays paused until both acknowledges have fallen, or until a stop whose
  request fell early is seen to be abandoned. In the withdrawn-stop part of the stops run it
  follows the pins alone, as the chip contract allows: it is paused while a request or an
  acknowledge is high and resumes as soon as all four are low, each change taking effect after a
  reaction set by the run. It pauses before every reset and restart.
* Trajectory: segment beats with random valid gaps; a beat waits for trj_ready with its data held.
* Register port: the four-phase handshake, one access at a time.
* Clock stops: four-phase requests at random phases and lengths, some falling before the
  acknowledge rises. Such a stop is abandoned, or, when the synchronizer sees the fall only after
  the gate has closed, it completes and ends at once.
* Resets: each at the specification's minimum of 8 cfg_clk cycles (at least 320 ns) unless a run
  needs it longer, at a random phase.

The scoreboard compares the sequence of beats with egr_tvalid high against the epoch's expected
list, bit for bit in tdata and tuser, so a lost, repeated or extra beat fails. Every invalid sample
must carry zero data. Beats that arrive after a reset or restart was started must still continue
the old epoch; after the new epoch's first segment is offered they must follow the new one.

Monitors check in every cycle: the stop acknowledges never fall while their request is high and
never rise unrequested; an acknowledge rises no later than the third edge of its clock after its
request fell, since the synchronizer sees a fall at the second or third edge and the acknowledge
rises only while the synchronized request is high; no egress beat and no trj_ready while core_clk
is stopped or core_rst_n is low, and no trj_ready while an ingest reset restarts the channel;
reg_ack low in cfg reset; reg_rdata 0 while reg_ack is low and after a write. Each ingest stop
must be acknowledged no earlier than IDLE_CYCLES ing_clk cycles after the last beat and no later
than IDLE_CYCLES + 8 cycles after the later of the request and the last beat. The first bound is
not applied when the request is already low at the acknowledge and the upstream follows the pins,
since it may then have resumed before the synchronizer saw the fall. A watchdog ends a run after
1 ms of simulated time, and every wait has its own time-out.

Reset edges
~~~~~~~~~~~

The sign-off bench sees the ports alone, and sign-off's design check fails a bench that reaches
inside the design. Reset levels that cross between domains are therefore watched by a checker that
is bound into ``rsmp`` in a separate build, ``tb/reset_edges.sh``, which runs every entry of the
bench's run list with ``tb/rsmp_tb.sv`` and ``tb/rsmp_reset_edges.sv``. The checker watches these
levels:

=========================  =========  ===============================================
Level                      Clock      Judged
=========================  =========  ===============================================
core_channel_rst_n         core_clk   while core_rst_n is high
u_restart.clear            core_clk   while core_rst_n is high
ing_channel_rst_n          ing_clk    while ing_rst_n is high
status_rst_n               cfg_clk    while cfg_rst_n is high
u_clkctl_core.in_reset     core_clk   at every change, since it reaches D pins
u_clkctl_ing.in_reset      ing_clk    at every change, since it reaches D pins
=========================  =========  ===============================================

Each change must fall in the time step of a rising edge of the port clock, which in zero-delay
simulation has the same edges as the free-running branch. The checker records the time of each
rising edge and judges a change 1 ps after it, so that the order of events within the time step
does not matter. Nothing is judged with test_mode high, where the synchronizers are bypassed, nor
before the clock's first edge. Every run prints the number of changes judged (117 in the resets
run). ``tb/reset_edges.sh`` passes all twelve runs on the RTL as it stands; it takes about two and
a half minutes, most of it the build.

Runs
----

Each run is one plusargs entry of the bench: +test=NAME for the ten runs below, and
+test=stops +seed=2 and +test=resets +seed=2 as second draws of the two most random runs.

The figures are from the sign-off bench check of ``make function`` (``signoff run
signoff/rsmp.toml --only lock,design,bench,mutants --out build/signoff-function``, with ``-j 4``),
Verilator 5.046 on the RTL at core_clk 12.5 ns, seed 1 (cycles are core_clk cycles, CPU seconds are
the simulator's own figure and vary with the machine's load by about a third). All twelve runs took
2.22 s of CPU time together; the second stops and resets runs, with +seed=2, took 0.55 s and
0.10 s.

.. list-table::
   :header-rows: 1
   :widths: 12 48 16 8 6 10

   * - Run
     - What it does and checks
     - Covers
     - Cycles
     - CPU s
     - Result
   * - workload
     - One epoch of 8,000 beats in six segments at D about 2,000, ±40 ppm, LEO Doppler ratio,
       full-scale bursts; no underrun, overrun, ING_DROP or segment underflow until the list ends.
       Prints ``FIGURE egress_samples_per_cycle``, the valid samples per core cycle from the first
       fully valid beat to the last.
     - throughput
     - 8,222
     - 0.14
     - pass, 4.0000
   * - segments
     - Delay steps of both signs, D' of ±1/1,000 and ±40 ppm, segments of 1 to 3 beats, a
       3,000-beat segment with D'' not 0, negative Doppler ratio and offset, a re-centring where
       the upstream skips 8 samples and the next segment's D grows by 8, then one where it repeats
       8 samples and D shrinks by 8 (the generator checks that egress stays the same apart from
       the windows that straddle the skip), a Doppler change written twice between segments.
     - O1, O2, R1, R2
     - 6,351
     - 0.10
     - pass
   * - warmup
     - D = 3 with a step back past input sample 0; D = 4,000; D = 1,000 with the ingest starting
       600 cycles late. WARMUP_DONE low during warm-up and high after; no UNDERRUN for the hold
       before warm-up.
     - O3
     - 4,487
     - 0.09
     - pass
   * - maxdelay
     - D = 4,060 for 3,200 beats with no OVERRUN or FIFO_OVF; D = 4,300, beyond the usable delay,
       must set OVERRUN (beats whose windows lie below input sample 4,096 are compared); a restart
       clears it and D = 4,060 runs again. Then the limit itself: the pointer holds with its
       window at input sample 403 while the upstream sends exactly 4,544 samples, so pops must stop
       at W = 4,480 (sx(W - (I0 - 1)) above LAG_MAX) with OVERRUN set, and the FIFO must then hold
       its 8 words without FIFO_OVF; one word more must be lost with FIFO_OVF. The held segment
       then runs 1,030 beats, up to input sample 4,526, and its egress must equal the model: the
       8 words that the full FIFO kept reach the history unchanged, and the lost word is not in it.
     - O5
     - 10,671
     - 0.21
     - pass
   * - late
     - Four segments sent only after the queue ran empty, the first of them the first after the
       restart. SEG_UNDERFLOW set for each late one and cleared by W1C, not set for the first.
     - L5
     - 2,834
     - 0.04
     - pass
   * - stops, stops +seed=2
     - 13 core stops and 14 ingest stops at random phases and lengths while the other clocks run,
       ingest stops after odd beat counts, requests falling before the acknowledge, an ingest stop
       requested 2 cycles after the last acknowledge fell with the upstream reacting after 12
       cycles in both directions; then a core reset during a core stop, an ingest reset during an
       ingest stop and stop requests during resets. Then withdrawn ingest stops, in three epochs at
       IDLE_CYCLES 13, 16 and 24: a held stop gives the edge of the acknowledge, and each request
       rises just after a beat and falls in one cycle of the idle count, in every cycle up to the
       one before the gate would close, with the upstream resuming after each reaction from 0 to
       12 cycles once request and acknowledge are low. In the last two cycles, inside the
       synchronizer's delay, the request falls in each half of the cycle. 884 stops, of which 78
       are acknowledged. Egress equal to the model throughout, no ING_DROP.
     - L1, L4, R6, acceptance test
     - 39,351
     - 0.53
     - pass
   * - resets, resets +seed=2
     - Mid-traffic: core reset alone (segment and register access in the first cycle after it,
       Doppler ratio kept and reloaded, segment sent as soon as trj_ready rises), ingest reset
       alone (first beat in the first cycle after it), cfg reset alone during a copy (traffic
       runs on with the old settings, registers back to reset values), all three together, core
       and ingest together; then a cfg reset alone, a core reset alone and an ingest reset alone,
       each with SEG_UNDERFLOW set by the end of the previous segment list, after which every
       sticky bit must read 0; the core resets are those of a core reset in each of 8 cfg_clk
       cycles of a Doppler copy, and the ingest reset comes after the last of them.
     - L2, L3, R5
     - 8,334
     - 0.14
     - pass
   * - regs
     - Reset values, field widths, unlisted addresses, CTRL reads 0; Doppler changes between
       segments written once, twice in a row, during a core stop and twice during a core stop
       (CFG_BUSY must fall while stopped); writes during a core reset, then the next epoch.
     - L3
     - 14,490
     - 0.14
     - pass
   * - restart
     - CTRL.RESTART with the upstream paused after an odd beat count and after beat 0 of another
       segment; sticky bits cleared; CTRL.RESTART after beats 0 and 1 of another segment, while
       core_clk is stopped (RESTART_BUSY stays high), and a second one while busy (ignored:
       RESTART_BUSY stays low afterwards). Each following epoch is compared with the model from
       its own beat 0.
     - R4
     - 2,776
     - 0.03
     - pass
   * - errors
     - Starved ingest and a 6 µs ingest stop: UNDERRUN, and the pointer resumes only with
       RESUME_LAG (1,000) samples in hand, judged from the samples sent; FIFO_OVF from an upstream
       that ignores a core stop, cleared by W1C; ING_DROP from an upstream that streams into a
       closed ingest gate, in 24 stops, each with three W1C that must leave it set. Then, in the
       last epoch with egress compared, 2 ingest stops in which 20 beats that are not in the
       epoch's input arrive while the gate is closed (from the seventh ing_clk edge after the
       acknowledge is seen high until the request falls): ING_DROP must be set, and egress must
       equal the model without them.
     - O4, R3
     - 10,259
     - 0.15
     - pass

Open misses
-----------

None in the sign-off bench check above: all twelve runs pass. The regs and errors runs, listed
here before as misses (the first beats after a core reload used older Doppler values; a W1C of
ING_DROP could clear the bit while drops went on), pass on the RTL as it stands.

Mutants
-------

The sign-off mutants check of ``make function`` (run ``build/signoff-function``) catches 30 of 30
mutants of the all-modules draw (bar 26) and 15 of 20 of the control draw (bar 14) on the RTL as it
stands; two mutants of the first draw and one of the second were proved equivalent by the check and
replaced. The bench's SRAM model stops the run with an error when a bank reads on port 1 the word
that port 0 writes at the same edge (finding O5 of the design review). The RTL carries the same
check as an assertion, but the mutants check takes the RTL's assertions out, and the model's
unknown read data turns into a value in the two-state simulator, where egress may drop it.

The five control survivors change nothing that the specification lets a test see at the ports.
The section *Coverage and mutants* below gives the reasoning for each and compares each with the
RTL port by port; in short:

* two status event counts that step wrongly (rsmp_event_cdc, ING_DROP and OVERRUN): each count
  still changes at every event, so every event shows; they would wrap after 8 and 12 events within
  one cfg_clk cycle, and the specified clocks allow at most 5 and 4;
* a write select set during a clear (rsmp_sram, bank 5): it writes the bank's last word again, or
  a word that the new epoch writes before any window reads it;
* the segment beat flag set during a clear (rsmp_traj): the stale beat is always beat 0 of queue
  entry 0, which the first real beat 0 overwrites before the entry is valid;
* the reload mark of the core configuration copy stuck high (rsmp_cfg_cdc): a copy that a write
  starts after a core reset can end the reload hold; it carries the values that the reload would
  carry, and only the cycle in which trj_ready rises changes, which the specification does not
  bound.

Coverage and mutants
--------------------

Coverage is judged by the sign-off coverage check, ``signoff run signoff/rsmp.toml --only
lock,design,coverage``, over all twelve runs of the bench. It counts each module once, however many
instances it has, and reports totals with a list of the points not reached. The bar is 90 % of
lines and 90 % of branches.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - Bench
     - Lines
     - Branches
     - Not reached
   * - before the additions below
     - 608 of 608, 100 %
     - 206 of 208, 99.04 %
     - rsmp_regs line 86, a request still high after the acknowledge; rsmp_rst_sync line 25, the
       test_mode arm of the reset select
   * - with the additions below
     - 607 of 607, 100 %
     - 208 of 208, 100 %
     - none
   * - with the withdrawn stops, on the RTL that abandons them and catches beats at the closed
       ingest gate
     - 613 of 613, 100 %
     - 213 of 213, 100 %
     - none
   * - with the ingest reset check of the resets run
     - 613 of 613, 100 %
     - 213 of 213, 100 %
     - none

The tool counted one line point fewer in the second run, with the RTL unchanged; every counted line
is reached in both. Both branches were reached by new checks, not by stimulus alone. Every check added to the bench was
seen to fail once, on a scratch copy of the RTL with one fault put in by hand, or, for the ingest
reset check of the resets run, on control mutant 90 of the mutants check (the RTL itself is
unchanged). The faults of the last two rows were not put in by hand: they are those of the RTL
before its stop controllers abandoned a withdrawn stop and before another domain's reset was
synchronized on the receiving clock. The faults and the messages that they gave were:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Check
     - Fault that made it fail
   * - every run
     - The host keeps reg_req high for 0 to 2 cfg_clk cycles after reg_ack. reg_ack must stay high
       and reg_rdata must not move until the request falls.
     - The acknowledge falls one cycle after it rose, with the request still high.
   * - every run
     - Every STATUS read has bits 5 to 7 and 11 to 31 at 0.
     - STATUS bit 5 copies WARMUP_DONE.
   * - regs
     - In the access right after a write to DOPPLER_OFFSET, DOPPLER_RATIO, RESUME_LAG or IDLE_CYCLES,
       CFG_BUSY reads 1 and the field reads back the written value. A copy needs its acknowledge to
       rise and fall through cfg_clk synchronizers, so it cannot finish within one access.
     - CFG_BUSY tied to 0; DOPPLER_OFFSET reads 0 while a copy is busy.
   * - regs
     - Every one of the 250 byte addresses that are not listed takes a write of all ones and reads
       0. After each write STATUS must show no copy, no restart and SEG_UNDERFLOW still set;
       afterwards the four fields keep their values and WARMUP_DONE stays high.
     - The W1C decoded on address bits [7:2] (address 0x05 cleared SEG_UNDERFLOW); CTRL.RESTART
       decoded on address bits [7:2] (address 0x01 restarted the channel).
   * - regs
     - A W1C of every STATUS bit except the sticky ones leaves WARMUP_DONE and SEG_UNDERFLOW set.
     - The W1C took write data bits [8:4] in place of [4:0].
   * - regs
     - With a read already requested, reg_ack rises as many cfg_clk edges after the cfg reset
       release as an access takes (1), plus the 2 edges of the synchronizer in func mode and none
       with test_mode high. IDLE_CYCLES then reads 16.
     - test_mode ignored by the reset synchronizer (3 edges in test mode); a one-flop synchronizer
       (2 edges in func mode).
   * - stops
     - IDLE_CYCLES is written as 40 during an ingest reset and then not written again. The ingest
       stops of that epoch, and those of the next one after a core and ingest reset, must each wait
       at least 40 idle ing_clk cycles (the monitor of the ingest stop acknowledge). The default of
       16 and the previous value of 13 would both fail.
     - The ingest side never asks for its reload after a reset (acknowledged 200 ns after the last
       beat).
   * - restart
     - Before the first restart the upstream sends beat 0 of a segment and stops; before the second,
       beats 0 and 1. Epochs 1 and 2 must equal the model from their own beat 0.
     - The trajectory port's beat counter not cleared by CTRL.RESTART (its clear arm in
       rsmp_traj left out): "egress mismatch, epoch 1 beat 175" and 11 more errors. With the first
       part segment left out of the bench, the second alone gives "time-out: 0 of 700 egress beats
       of epoch 2 arrived". The bench without part segments passes this fault.
   * - restart
     - CTRL.RESTART while ing_clk is stopped: RESTART_BUSY reads 1 three times over 30 cfg_clk
       cycles, and falls once the clock runs.
     - The ingest side of the restart handshake clocked by the free-running branch, so that it
       completes while ing_clk is stopped.
   * - resets, resets +seed=2
     - After an ingest reset alone, with SEG_UNDERFLOW set by the end of the previous segment list,
       every sticky bit reads 0. The interface holds the sticky bits at 0 while a core or ing reset
       is seen on cfg_clk.
     - Control mutant 90, the cfg_clk synchronizer of ing_rst_n with its first stage stuck at 1, so
       that the cfg domain never sees an ingest reset: "sticky bits set after an ingest reset with
       SEG_UNDERFLOW set: STATUS 00000010" in both runs, and with seeds 3 to 8 run outside
       sign-off.
   * - stops
     - Withdrawn ingest stops (egress against the model, ING_DROP clear), and the monitor that an
       acknowledge rises no later than the third edge after its request fell.
     - A stop controller that keeps a stop whose request fell before the gate closed, and closes
       the gate once the idle count ends. The withdrawn stops alone: "clkstop_ing_ack rose 14
       ing_clk edges after the request fell (IDLE_CYCLES 13, request fell in the second half of
       cycle 1 after it rose, reaction 12)", then egress mismatches from beat 237 of the first
       withdrawn-stop epoch. In the whole run the early falls of the random stops fail first:
       "clkstop_core_ack rose 4 core_clk edges after the request fell", and the lost ingest beats
       give egress mismatches from beat 1,454 of epoch 0.
   * - every run, reset edges
     - The checker of ``tb/reset_edges.sh``.
     - Another domain's reset asserted at once, at any phase, into the channel clear and the
       status hold, and each stop controller reading its domain's reset straight from the reset
       synchronizer. The checker fails the resets, resets +seed=2, regs and stops +seed=2 runs,
       the resets run first with "status_rst_n went 0 at 10646.599 ns, between rising edges of
       cfg_clk (last at 10619.249 ns)". Let to run past its first error, the resets run fails on
       all six levels.

The stops run also keeps core stops out of the back-to-back ingest stops, which need the upstream to
send in the 2 cycles between them; a core stop there paused the upstream and failed the bench's own
check with seed 2 once the random draws moved.

The figures come from ``--out build/verif-coverage`` (before: the bench as committed; after: the
bench with these additions); those of the third row from ``signoff run signoff/rsmp.toml --only
coverage`` on the bench with the withdrawn stops, and those of the last from ``make coverage``
(``--out build/signoff-coverage``, with ``-j 4``) on the bench as it stands. The sign-off bench
check with the additions (``--only lock,design,bench,mutants --out build/verif-function``)
passes 12 of 12 runs in 1.44 s of simulator CPU time. All ten tests also pass with seeds 3 to 8, run outside sign-off.

Control survivors
~~~~~~~~~~~~~~~~~

Control mutant 90 (the cfg_clk synchronizer of ing_rst_n with its first stage stuck at 1) is caught
by the resets run's check of the sticky bits after an ingest reset alone. Each of the five control
survivors was run on all twelve runs from the mutants check's own mutated design, which has no
assertions, selected by its plusarg, in a scratch build of the bench with a port recorder added.
Every port was recorded in every cycle (egr_tdata, egr_tuser, egr_tvalid, trj_ready and
clkstop_core_ack on core_clk, clkstop_ing_ack on ing_clk, reg_ack and reg_rdata on cfg_clk) and
compared with the same run without a mutant.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Survivor
     - Why no test at the ports catches it
     - Ports against the RTL
   * - 96: ING_DROP event count, bit 1 of the count read as 1 in its increment (rsmp_event_cdc,
       ingest side)
     - The count steps 0, 3, 4, 7, 8, 11, 12, 15 and back to 0. Each step still changes one bit of
       the Gray count that cfg_clk samples, so each event still sets ING_DROP. The Gray count
       returns to a value already sampled only after 8 events. ING_DROP events come at most once
       per ing_clk edge, and at the specified clocks (ing_clk 10 ns and cfg_clk 40 ns, or 40 ns
       each in shift mode) at most 5 ing_clk edges fall between two cfg_clk edges.
     - equal in 12 of 12 runs
   * - 103: OVERRUN event count, bit 2 of the stored count inverted at each event (rsmp_event_cdc,
       core side)
     - The Gray count is formed from the true next count, but the stored count steps wrongly, so
       the Gray count visits its 16 values in another order. Each event still changes it, and it
       returns to a value already sampled no sooner than 12 events after a reset. OVERRUN events
       come at most once per core_clk edge, and at most 4 core_clk edges fall between two cfg_clk
       edges.
     - equal in 12 of 12
   * - 99: segment beat flag set during a clear (rsmp_traj)
     - While a clear lasts, and at the first edge after it, the queue takes the last segment beat
       received before the clear as beat 0 of entry 0 and writes its length and acceleration
       fields. trj_ready is low through the clear and the cycle after it, so this write always
       comes before the first beat of the next segment. An entry becomes valid only with its third
       beat, and the first segment after the clear writes its own beat 0 into entry 0 before that.
       The stale fields are never loaded.
     - equal in 12 of 12
   * - 106: bank 5 write select set during a clear (rsmp_sram)
     - During a clear, bank 5 writes its write data register to its write address register again.
       Both hold the last write issued to the bank, so the word gets the data that it holds
       already. The word changes only at power-up or when a reset cut off a write issued in the
       cycle before it, and then the new epoch writes the word before any window reads it, since a
       bank is read only for a sample written since the restart. The bank does not read in those
       cycles, so the SRAM model's collision check does not see the writes either.
     - equal in 12 of 12
   * - 101: reload mark of the core configuration copy stuck high (rsmp_cfg_cdc)
     - After a core reset the core holds trj_ready low until a copy marked as the reload reaches
       its shadow registers. With the mark stuck high, the first copy that the core receives after
       it has seen the request low ends the hold, also a copy that a register write started. Such a
       copy is sent after core_rst_n has risen and carries every core field as the register file
       holds it then, as the reload does. The specification does not bound the time from the reset
       to the reload request, and a design whose request reached the register file before that copy
       was sent would send the same copy as its reload. So the first beats use the same values, and
       only the cycle in which trj_ready rises changes.
     - differ in 1 of 12 runs (regs, writes during a long core reset): trj_ready rises at core_clk
       cycle 13,495 instead of 13,514; the 2,900 egress beats are the same, and every run passes

The all-modules draw has no survivor.

Readings of the specification
-----------------------------

Where the specification is silent, the bench takes these readings:

* After an ingest reset the upstream sends its first beat for the third ing_clk edge after the
  release, the first edge after a two-flop synchronizer has released the logic. After a core
  reset or a restart it starts after the first segment has been taken.
* Outside the withdrawn-stop part of the stops run the upstream stays paused from a stop request
  until the acknowledge falls. When the request falls before the acknowledge, it stays paused
  until the fourth edge after the fall, by which the acknowledge has risen if it is to rise, and
  then until the acknowledge falls, if it rose. There a request that falls early is held for at
  least two cycles of its domain's clock, so that the synchronizer sees it.
* In the withdrawn-stop part the upstream takes the chip contract's whole right: it resumes as
  soon as both requests and both acknowledges are low, also before a stop whose request fell has
  been seen to be abandoned. A reaction of r cycles means that the change that the upstream sees
  at a falling ing_clk edge takes effect for the beat presented r cycles later; r = 0 is the
  fastest upstream. It pauses at once for the request, resumes after each r from 0 to 12, and
  pauses for a rising acknowledge after r, at most 11 (12 cycles from the pin). The request spans
  at least one rising ing_clk edge there, and a short one may be missed, as the specification
  allows.
* An ingest reset reloads the IDLE_CYCLES shadow (specification, reset behaviour); the stops run
  writes IDLE_CYCLES during the reset and checks that the next ingest stops wait that long.
* A beat lost at a closed ingest gate takes no sample number: egress follows the model of the
  input without it. The bench sends such beats only while the gate is closed and the request
  high, from the seventh ing_clk edge after the acknowledge is seen high, past the window in which
  a beat that meets the closed gate is still taken (specification, Clock stop).
* Beyond the usable delay only the beats whose windows lie below input sample 4,096 are compared,
  since the FIFO then overflows and drops samples after that point.
* The Doppler change of a running epoch is checked only at a segment boundary where the pointer
  holds, because the specification lets a new value take effect from whichever beat the shadow
  register reaches.
* While the pointer holds at the end of a segment, the overrun rule uses the window of the
  pointer's own state, the continuation of the ended segment, and the FIFO holds exactly 8 words
  once its read side has stopped popping. The limit case in the maxdelay run relies on both, with
  one beat of slack in the window.

Not checked
-----------

The bench does not see the latency from read address to egress, the segment queue depth, the
pipeline inside a clock stop or the value of egr_tdata while egr_tvalid is low. Scan and test
mode stay at 0, apart from the regs run's reset-release check with test_mode high, and scan_out
is not checked here, since the chains are stitched in the layout; the chain-flush test on the
netlist covers shift mode (*Esterhazy-RSMP channel strip: scan*). The
vectors are written for COEF_W = 10, the default parameter; the model's own tests cover COEF_W 10
to 14.

The end of the window in which a beat at the closed ingest gate is still taken (specification,
Clock stop) is not tested at its edge: the errors run sends its lost beats from the seventh edge
on, and the withdrawn stops send beats at the closed gate only while the request is low, where
the window stays open. The reset-edge checker runs beside sign-off, not in it, so neither the
bench check nor the mutants check runs it.
