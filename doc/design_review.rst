Esterhazy-RSMP channel strip: design review
===========================================

The plan was reviewed against the requirements before any design work, by working concrete cases
through it. A second set of cases came from a later reading of the plan. Each finding below gives
the case that failed, its severity, the fix now in the specification, and the test or run that
covers it. Bench runs are named as in the verification plan (*Esterhazy-RSMP channel strip:
verification*). The state column says what has been run on the design as it stands; "open" means that the
covering test or run does not exist yet or has not passed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 18 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - O1
     - Lanes that add 4F per cycle keep the offset k·F from the start; once F moves, lane 3 drifts
       by k·(F_t - F_0), 6.75 degrees over a full sweep.
     - serious
     - Each sample takes THETA = PHI + k·F of its own beat (specification, *Doppler*).
     - bench run segments (D'' not 0, DOPPLER_RATIO not 0), all four lanes bit for bit
     - passed: bench run segments
   * - O2
     - A segment's delay was loaded as the pointer, reading 2,672 samples away for D = 1,000, and
       s = 1 + D' inverted the rate.
     - serious
     - P = 4N - D at a load, S = 1 - D', A = -D'' (specification, *Read pointer*).
     - model test of the delay against its closed form; bench run segments with delay steps and
       both rate signs
     - passed: model test and bench run segments
   * - O3
     - A 12-bit pointer cannot tell warm-up or underrun from a long delay: D = 100 after a restart
       reads unwritten samples as valid.
     - serious
     - P and W carry 14 integer bits; warm-up, underrun and overrun use signed differences and
       FILL (specification, *Hold*, *Warm-up and overrun*).
     - bench run warmup (small and large D, ingest starting late)
     - passed: bench run warmup
   * - O4
     - An underrun found one stage after the pointer froze only P, losing four samples.
     - serious
     - Hold is one of the pointer's four choices, decided from registered P and W, and freezes the
       whole state.
     - bench runs warmup and errors (underrun), egress equal to the model after holds
     - passed: bench runs warmup and errors
   * - O5
     - At a lag of 4,085 samples the FIFO overwrote a word still to be read, and a bank could read
       the word written in the same cycle.
     - serious
     - Pop rule with LAG_MAX = 4,072 on the pointer's window; a word counts as written from the
       next edge; usable delay 4,060 samples.
     - bench run maxdelay; RTL assertion that no bank reads the word it writes, and the same check
       in the bench's SRAM model, which stays in mutant runs
     - passed: bench run maxdelay, the assertion and the model's check
   * - L1
     - An ingest stop closed the gate before the upstream paused; an odd beat count misaligned
       every later pair.
     - serious
     - The gate closes after IDLE_CYCLES idle cycles counted on the free-running branch; chip
       contract on the upstream.
     - bench run stops (ingest stops at odd beat counts)
     - passed: bench runs stops
   * - L2
     - A reset of one side left the other side's FIFO pointer, so stale words were popped or
       samples written twice.
     - serious
     - Either reset clears both FIFO sides, the packer and W, and restarts the channel.
     - bench run resets (each reset alone, mid-traffic)
     - passed: bench runs resets
   * - L3
     - A toggle crossing lost two configuration writes made during a core stop.
     - serious
     - Request/acknowledge copy to shadows on the free-running branch; reload after a core reset;
       a cfg reset alone keeps the shadows.
     - bench run regs (writes during a core stop and a core reset, then egress)
     - passed: bench run regs (after a fix of the reload hold)
   * - L4
     - A domain reset during a stop dropped the acknowledge with the request high.
     - serious
     - The controller follows the synchronized request through a reset; with the request high a
       started stop completes.
     - bench run stops (reset during a stop; request falling before the acknowledge)
     - passed: bench runs stops
   * - L5
     - A late segment, loaded on arrival, repeated samples; waiting for its expiry deadlocked.
     - serious
     - An empty queue at a boundary holds; the segment then loads as if on time.
     - bench run late
     - passed: bench run late
   * - B1
     - SRAM port-1 pins lie on three edges and allow 40 ps input transition; 176 pins would fail.
     - serious
     - Address and control registers beside each pin group, strong drivers, small halos; pins
       still over the limit listed with their measured slew.
     - placement run: slew at every SRAM input at ss
     - open: 352 of 456 SRAM inputs over 0.040 ns after placement (run place-base), and after
       routing with extraction at ss, worst 1.263 ns (run full-r7, r8); 145 SRAM inputs over
       in sign-off's slew check at ss, worst 0.565 ns (run full-r8, r10); 144 over 0.040 ns at
       ss, worst 0.482 ns (run full-r9, r15). Those 144 are listed under [[timing.macro_pin]]
       with their measured slew (``signoff/sram_pins.toml``, written by
       ``scripts/sram_macro_pins.py``), so sign-off holds them to the SDC's 0.5 ns. The registers
       and drivers beside each pin group are not built: the list is the plan's second step without
       its first. r18 (run full-r9) has the same 144 pins over, worst 0.626 ns, and 14 of them
       over the SDC's 0.5 ns; the list is now written from r18's reports.
   * - B2
     - Flops that must run while a domain is stopped ran 3.5 ns ahead of the gated tree.
     - serious
     - A free-running twin gate beside each root gate, balanced with it.
     - clock tree run: skew over both branches; recovery and removal at ss and ff
     - met in the flow estimate: gated and free branch means within 0.016 ns (core) and 0.027 ns
       (ing) at ss, the egr_tvalid force register on its own line within 0.021 ns (run full-r3;
       0.105 and 0.047 ns in full-r5, r6); after routing, with sign-off's extraction at ss, the
       means are 0.546 ns (core) and 0.465 ns (ing) apart (run full-r7, r8), so open; recovery
       and removal pass in func at every corner, and removal in shift fails from the reset ports
       (-1.571 ns at ss). Run full-r8 (r10): the free branch takes its gated twin's trunk and
       the taps are matched; the branch means are 0.076 ns (core) and 0.007 ns (ing) apart at
       ss after the tree (placement estimate); after routing, with sign-off's extraction at
       ss, 0.149 ns (core: 5.234 against 5.085 ns) and 0.006 ns (ing), and recovery and removal
       pass in both modes at every corner (sign-off). Run full-r9 (r18), after routing with
       sign-off's extraction at ss: branch means 0.081 ns (core: 5.593 against 5.674 ns) and
       0.053 ns (ing) apart, core_clk skew over both branches 0.569 ns, within the 0.6 ns cap at
       every corner; removal passes in both modes at every corner; func recovery misses by
       0.011 ns at ss at u_rst_sync_core (sign-off). Open while that miss stands
   * - B3
     - core_clk insertion over 5.5 mm from a west root: 3.9 ns in a hand-built best case.
     - serious
     - Clock budget: root 0.35 ns, met4 trunk along the centre channel, two levels below it.
     - clock tree run: insertion report at ss, tt and ff
     - open: core_clk insertion 8.572 ns and skew 2.620 ns at ss after routing (run full-r7, r8;
       8.8 ns at ss and 3.1 ns at ff in full-r5, r6; 8.1 and 2.9 ns in full-r3), with the tool's
       H-tree per branch. Run full-r8 (r10) builds the plan's trunk along the centre channel (on
       met3, since met4 runs north-south and carries the straps) with a tap per eighth of the
       strip: 5.769 ns at ss, 3.171 ns at tt, 2.077 ns at ff after the tree (placement
       estimate); the trunk takes 3.15 ns at ss and the tool's tree below each tap four or five
       levels (1.8 ns), so the 3.5 ns cap is still missed at ss. After routing, with sign-off's
       extraction: 5.598 ns at ss, 3.091 ns at tt, 2.012 ns at ff; skew 1.456 ns at ss, from
       the SRAM clock pins, which arrive first (run full-r8, r10). Run full-r9 (r18): 5.955 ns
       at ss, 3.285 ns at tt, 2.167 ns at ff (core), 5.642, 3.155 and 2.091 ns (ing); the cap is
       still missed at ss. Trial c1 (r18's placement, tree step): larger sink clusters below the
       taps and the SRAM clock pins off the taps during the tree gave 7.273 ns at ss (r18 at the
       same step: 6.328 ns), so it was not carried on (run clock-c1). Three attempts have
       missed the cap at ss; what limits it is the trunk, about 3.1 ns at ss from the root gate
       to a far tap through six repeaters over about 4.7 mm of wire, against the plan's 2.2 ns.
       Open, pending with r18's figure
   * - B4
     - Taps would add 45,000 cells; the 4:1 outline fits the SRAM stack only above 0.39 mm2 of
       cells.
     - serious
     - Cells counted without fill, decap or tap; the centre channel gives way down to 150 um.
     - first synthesis: cell count, area and outline
     - run place-base: 90,643 cells after synthesis at COEF_W 10, outline 4,997 x 1,249 um, centre channel 287 um;
       run full-r3: 90,308 after synthesis, 109,488 placed without taps; run full-r5 (r6):
       113,469 placed without taps; run full-r7 (r8): 120,616 after routing without fill,
       decap or tap; run full-r8 (r10): 120,444; run full-r9 (r18): 122,477 after routing
       (sign-off's count); off the planned size

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 18 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - After the DRAM line re-centres the window with extra beats, a segment written with the new
       residual delay reloads P = 4N - 4,000 where continuity needs 4N: 4,000 samples repeat.
     - serious
     - D is the offset between egress and input numbering accumulated over the pass, modulo 2^14;
       the upstream adds or omits beats and D moves with them.
     - bench run segments (re-centring with inserted beats)
     - passed: bench run segments
   * - R2
     - P dropped the fraction of S below 2^-26 at every beat: up to 0.12 sample over a 0.1 s segment
       against a 0.13 sample acceleration term.
     - serious
     - A 30-bit low fraction PL with a registered carry C into P.
     - model test against exact rational arithmetic; bench run segments (long segment)
     - passed: model test and bench run segments
   * - R3
     - After a long ingest stop, catch-up had no bound and overflowed history and FIFO; without
       catch-up every later ingest gap caused a bubble.
     - serious
     - The upstream never makes up paused time; after an underrun the pointer holds until
       RESUME_LAG samples are available.
     - bench run errors (starved ingest, RESUME_LAG)
     - passed: bench run errors
   * - R4
     - CTRL.RESTART did not clear the ingest side: a stale odd beat shifted the new run by four
       samples.
     - serious
     - The restart clears packer, FIFO and W by a handshake with the ingest side; RESTART_BUSY.
     - bench run restart (after an odd number of beats)
     - passed: bench run restart
   * - R5
     - After a core reset the first segment could start before the Doppler settings were reloaded,
       leaving a permanent phase error.
     - serious
     - trj_ready stays low and the pointer holds until the reload has completed.
     - bench run resets (core reset with DOPPLER_RATIO set, segment sent as soon as trj_ready
       rises)
     - passed: bench runs resets and regs
   * - R6
     - An ingest stop requested soon after a resume closed the gate before beats already released
       arrived.
     - serious
     - The contract bounds the upstream's reaction to 12 cycles; IDLE_CYCLES (default 16) is
       counted from the synchronized request.
     - bench run stops (stop requested two cycles after the previous acknowledge fell)
     - passed: bench runs stops
