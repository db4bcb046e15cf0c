=========================
fcal_port design review
=========================

The plan was reviewed before design work by working concrete cases through it:
traffic, limits and errors, mode changes, resets, and the area, timing, clock
and power budgets. Findings R1 to R11 come from the first review and S1 to S5
from a second one. T1 to T7 come from a review of the redesigned clock tree
and the read data capture placement, given only the requirements, the plan and
the scripts that build them, and E1 to E7 from a review of the ECO on the
routed database in the same way. That ECO was taken out of the flow because
the detailed router could not finish after it (runs/eco_1.rst), so E1 to E7
describe its script as of commit b852092. The ECO stage now in the flow
(runs/eco_2.rst, runs/eco_3.rst) carries E1, and F1 to F7 come from a review
of it given the scripts, the Makefile's recipe and the run records, with
cases tested on release_4's routed database. V1 to V10 come from a review of
the changed loop initialization, disable and repeat rules and of the own-AL_PA
and read rules, given only the requirements and the plan, and W1 and W2 from
scratch simulations of the mended RTL against those rules. X1 to X5 come from a
review of the counted-LIP restart rule of loop initialization, given only the
requirements and the plan. Y1 and Y2 are two loops that still stopped under
that rule, and Y3 to Y5 come from a review of its mend (the starting run, the
cut, the expiry and the second LIP), given only the requirements and the plan.
Z1 is a loop longer than that rule's 192-word waits allowed, and Z2 to Z7 come
from a review of its first mend, which had no wait, given only the
requirements and the plan, with cases run on a scratch model of the rule as
the plan states it. Z8 and Z9 come from a review of the return wait that
followed, given only the requirements and the plan, with cases run on a
scratch model of the rule. AA1 to AA6 come from a review of the fixed return
wait that mends Z8, given only the requirements and the plan, with 13 cases
worked at the full return wait and 2,000 random loops of 2 to 4 ports run on
a scratch model of the rule with the wait scaled to 3,192 word times. AA7
comes from a review of the LIP deletion that mends AA6, given the plan and the
elasticity buffer's RTL, with cases worked through the deletion rule and bench
runs on copies of the RTL that count the deleted LIPs. AA8 to AA11 come from
a review of the initialization marks that mend AA2, given the plan, the
interface and the RTL of loop initialization.
M1 to M6 come from the protocol models
``model/loop_circuit.m`` and ``model/exchange_cache.m``. Where a row names a
fault switch of a model, ``make model-faults`` sets the switch and the model
must fail. Four switches of ``exchange_cache.m`` (``BUG_NO_COLLISION_HOLD``,
``BUG_SPLIT_WRITE``, ``BUG_WRITEBACK_SNAPSHOT`` and ``BUG_SPLIT_MISS_READ``)
have no such run. Set by hand one at a time, each let the model run to its end
with no error, so the model does not cover the rows that name them, and those
rows rest on the testbench runs alone. Each
fix below is in *fcal_port plan* or *fcal_port interface* as built, and
no requirement was eased. Testbench runs are named by their plusargs, and a
run said to pass does so in the bench check of the sign-off command on the RTL
as built.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write-back of exchange entry 17 (word 34) on port 0 meets a register
       read of word 34 on port 1 in the same cycle, and the macro returns
       undefined data. A login read by the loop port can meet a register
       write the same way, and a two-word entry written between a reader's
       two reads is seen half old and half new.
     - serious
     - ``table_access`` is the only path to the tables, with the exchange
       engine as its one client. It serves one command at a time, all reads
       or all writes, so a read never meets a write, and issues an entry's
       two words in consecutive cycles. ``reg_file`` holds a register write's
       low word until the high word arrives.
     - collision assertion in ``sram_256x32`` in every run, ``+test=tables``.
       ``exchange_cache.m`` does not fail with ``BUG_NO_COLLISION_HOLD`` or
       ``BUG_SPLIT_WRITE``
   * - R2
     - Register accesses bypassed the cache. With exchange 5 cached and dirty
       at sequence count 7 and the table at 3, a register read returns 3, and
       a host write that aborts the exchange is overwritten by the next
       eviction.
     - serious
     - Register accesses to the exchange table go through the exchange
       engine. A hit is served from the cache entry and a miss from the
       table.
     - ``exchange_cache.m``, ``+test=tables``
   * - R3
     - A reset of one domain left each crossing half reset. With both
       elasticity buffer pointers at 9, ``pcs_rst_n`` clears the write
       pointer, the core side samples a mixed Gray value and counts 23
       entries, and stale R_RDY and SOF words corrupt the credit count. A
       ``reg_rst_n`` during the acknowledge of read A lets read B return A's
       data.
     - serious
     - A reset of either side resets both halves of every crossing it
       touches, and a side in reset looks full to the writer and empty to the
       reader. Both ports stay idle until both sides are out of reset, and a
       new request is raised only after the acknowledge is seen low.
     - ``+test=resets``
   * - R4
     - Repeat mode had no word reserve and no rate matching. The buffer was
       read once per core cycle and stayed empty, so a slot inside a repeated
       frame could find no word. A 200 ppm offset gains or loses 0.1 word a
       frame with nowhere to absorb it.
     - serious
     - The read side takes one word per slot. The write side deletes fill
       words between frames above half, keeping two in every gap, and the read
       side inserts an IDLE below half (see S1). The no-overflow claim needs
       three fill words between received frames.
     - ``+test=repeat_fast``, ``+test=repeat_slow``, the repeat checker's
       shadow of the level
   * - R5
     - The exchange table was read on port 0, whose dout0 pins face the outer
       edge. The net back to the band is about 0.6 mm (116 fF on met3)
       against the pin's 27.6 fF limit, with half a cycle to capture.
     - serious
     - Every macro is read only on port 1 and written only on port 0, the
       tables included.
     - route_2, sign-off run. Its slack check meets setup in every group at
       the slow corner, the dout1 capture paths included. Its electrical
       check fails on 11 dout1 pins of the south receive banks (up to
       35.73 fF against 27.56 fF), so the pin load is still open. The early
       run has no electrical check
   * - R6
     - The ``core_clk`` pin sat under the centre south macro, and the delay
       was counted from the band's centre. The detour put the farthest macro
       clock pin about 3.7 mm from the port, and gated flops at the band's
       west corners came to about 4.6 ns with the derate.
     - serious
     - ``core_clk`` enters at the south mouth of the channel nearest the
       centre, with a buffer at the pin and the trunk up that channel. The
       farthest sink is about 3.1 mm away, and the budget from the port is
       about 3.10 ns.
     - ``make insertion-delay`` in cts_1 (4.33 to 6.88 ns over 12 trials),
       route_2 (5.597 ns at ss against the 3.5 ns target) and release_1
       (4.051 ns with the redesigned tree, 3.313 ns before routing). The
       budget does not hold for the built tree, and the target is a listed
       miss of release_1
   * - R7
     - With a one-payload ring, the last beat of frame k+1 could be written
       only 9 word times (13.5 core cycles) before its SOF was due, and the
       path through the host took 7 to 8 of them. A host answering in 10
       cycles delayed every SOF past 527 words, and a decision taken at frame
       k's EOF closed the circuit after every full frame.
     - moderate
     - A 16-word prefetch frees the last address 16 word times earlier, which
       leaves about 30 core cycles for the host's last beat after the flags.
       A command for the open destination keeps the circuit open until its
       payload is complete (see M5). The host presents beats back to back
       while ``txp_data_ready`` is high, and the next beat within 20 core
       cycles of its rise.
     - ``+test=workload`` (figure ``tx_frame_words``)
   * - R8
     - Scan shift ran through the reset synchronizers. A 0 shifted into the
       last stage of the core reset synchronizer resets every core flop, and
       the chains unload zeros.
     - moderate
     - While ``test_mode`` is high each ``reset_sync`` passes its raw reset
       port through, and the resets are held inactive in shift.
     - ``make scan-shift``, passed in route_2. It now compares ``scan_out``
       on every shift from each chain's length on (*fcal_port testbench*,
       section Gate-level checks of the layout). The crossings check of
       route_2's sign-off run passed with the shift-mode entry of the reset
       crossings
   * - R9
     - The receive-read pipeline could be read two ways.
     - minor
     - Stated edge by edge. The read address register loads at the accepting
       edge and the address reaches the banks at the next edge, a full-cycle
       path of up to about 2.5 mm.
     - ``+test=workload`` (figure ``rx_read_cycles``, 4 by design), and the
       slack check of route_2's sign-off run, which meets setup in every group
       at the slow corner (worst +0.087 ns)
   * - R10
     - The outline left out the taps.
     - minor
     - About 0.05 mm2 of taps raise the core to about 5.24 mm2.
     - ``make check-floorplan``, whose starting utilization counts the taps,
       passed in place_1 (45.0%) and route_2 (45.1%)
   * - R11
     - The reset synchronizers were not in the crossing list.
     - minor
     - Each reset has its reset scheme, with a test-mode entry for its bypass.
     - the crossings check of route_2's sign-off run (pass, 1,267
       crossings)
   * - S1
     - In an open circuit with back-to-back frames both ways and pcs_clk
       200 ppm slow, the level falls 0.105 word per frame. Only the
       transmitter inserted fill words, and its fill words fell inside
       received frames, so the 8 words of margin were gone after about 76
       frames (0.75 ms).
     - serious
     - The read side itself skips a read when its view of the level is 6 or
       less and the stream is between frames, whatever the transmitter sends,
       and hands the decoder an IDLE, marked inserted. In repeat mode the IDLE
       is transmitted, as ARB(own) while the engine arbitrates.
     - Fixed. ``+test=open_slow`` (80 frames) passes, as do
       ``+test=repeat_slow`` and the empty-read assertion in ``async_fifo``
   * - S2
     - Entry 5 is being fetched (table reads in cycles 1 and 2, install in
       cycle 4) when a register write misses in cycle 3 and writes the table.
       The cache installs the old entry, and its later write-back erases the
       host's write. An entry awaiting write-back after eviction gives stale
       reads and loses writes the same way.
     - serious
     - The exchange engine serves one request at a time and finishes each
       fetch, eviction and update before it looks up the next request, so a
       register access never meets a fetch or eviction of its entry. Window
       misses go to the table and never allocate a cache entry.
     - Fixed. ``+test=tables`` passes. ``exchange_cache.m`` (``BUG_NO_BUSY``,
       ``BUG_NO_FETCH_LOCK``, ``BUG_LOCK_AFTER_BUSY``). It does not fail with
       ``BUG_WRITEBACK_SNAPSHOT``
   * - S3
     - Receive credit between circuits was open to two readings. A login
       credit of 3 loses the next partner's first frame when the previous
       circuit left all buffers full. Credit from releases only leaves the
       next partner with no R_RDY when all buffers are free.
     - serious
     - Login BB_Credit is 0. Both credit counts are 0 at each open. The
       engine sends an R_RDY in OPEN or OPENED whenever the buffers actually
       free exceed promised, which gives one for each free buffer at the open
       and then one for each buffer freed. The counts are kept through the
       closing states (see M1).
     - Fixed. ``+test=credit`` passes. ``loop_circuit.m``
       (``BUG_OPEN_ALL_BUFFERS``)
   * - S4
     - ``reg_rst_n`` alone, just before the core edge that samples the held
       address and data, clears them while they are sampled, and the core
       writes a mixed address. Asserting the core copy asynchronously instead
       changes handshake flops near the edge where ``table_access`` samples
       them, and the crossing's bound does not cover that reset path.
     - serious
     - The held address and data registers have no reset and hold their
       value until the core half is idle. A foreign reset is asserted at the
       third edge of the receiving clock, through ``reset_sync``. A window
       access that the exchange engine has accepted completes in the tables
       and its response is dropped.
     - Fixed. ``+test=resets`` (each reset in each cycle of a register
       write) passes
   * - S5
     - The host reads the low word of cached entry 7, a frame then updates
       its sequence count and relative offset, and the high-word read returns
       the new value. The two words never existed together.
     - moderate
     - A low-word read fetches the whole entry in one engine request and
       captures the high word in ``reg_file``. A high-word read of the same
       entry that comes next returns the captured word. Any other register
       access clears the capture.
     - Fixed. ``+test=tables`` (64-bit read with an engine update between
       its two requests) and ``+test=registers`` (high-word read after a
       low-word read of the neighbouring entry) pass. ``exchange_cache.m``
   * - M1
     - The engine sends its last frame to P and then CLS, while P, holding
       the engine's R_RDY, sends a frame. The frame arrives in XMITTED_CLOSE.
       With promised cleared at the CLS, it is taken as a frame without credit
       and dropped.
     - serious
     - Promised and transmit credit are kept through XMITTED_CLOSE and
       RCVD_CLOSE and cleared when the state machine enters MONITORING or
       INITIALIZING. Every SOF that opens a buffer takes one from promised,
       good frame or bad.
     - ``loop_circuit.m`` (``BUG_PROMISED_AT_CLS``), ``+test=credit``
   * - M2
     - Credit carried from a circuit with P into the next one with Q lets the
       engine send to Q on a stale R_RDY of P, and the frame reaches Q
       without credit.
     - serious
     - Both counts are held at 0 whenever the engine is in none of OPEN,
       OPENED, XMITTED_CLOSE and RCVD_CLOSE, so every circuit opens with both
       at 0.
     - ``loop_circuit.m`` (``BUG_KEEP_CREDIT``), ``+test=arbitration``
       (hand-over between destinations), ``+test=credit``
   * - M3
     - CLS crossing CLS. The engine answers the partner's CLS that reaches it
       in XMITTED_CLOSE, and the stray CLS circulates until it meets the next
       arbitration. The engine then receives its own ARB while not
       arbitrating.
     - serious
     - A CLS received in XMITTED_CLOSE ends the circuit and is neither
       answered nor repeated. A received ARB(own) outside ARBITRATING is sent
       on as IDLE and changes no state.
     - ``loop_circuit.m`` (``BUG_CLS_CROSSING``). ``+test=credit`` forces
       the crossing, with a partner that sends CLS as soon as the engine's
       frame has arrived. The closing check of every run fails a CLS that the
       engine sends outside its own circuits without having received it.
   * - M4
     - The read side inserts IDLEs while the engine monitors. Counted as
       received IDLEs, they reopen the fairness window on local words, and
       the engine can win arbitration again and again while a
       lower-priority port waits.
     - serious
     - An inserted word (``rx_word_inserted``) never counts as a received
       IDLE. The inserted word is an IDLE, or a copy of the LIP after a LIP
       (V2), and while the engine arbitrates ``tx_word_select`` sends
       ARB(own) in place of an inserted IDLE.
     - Not modelled. ``+test=arbitration`` stops ``pcs_clk`` as the engine's
       first circuit with fairness on ends, so that the engine inserts IDLEs
       while its next command waits for the window, and the bench checks every
       ARB(own) sent against the IDLEs received on ``pcs_data``.
   * - M5
     - The close rule said both "close when no ready command for the partner"
       and "wait while its payload arrives", and the framer gave the
       destination only with a ready command. The loop port could not tell a
       late payload from a command for another port, so it closed and
       arbitrated again for every frame whose payload came late.
     - moderate
     - The framer gives ``tx_frame_pending``, ``tx_frame_resolved`` (with the
       destination) and ``tx_frame_ready``. The engine closes only when the
       queue is empty or the head command is resolved for another
       destination, waits while the head is unresolved or its payload is
       arriving, and arbitrates only for a ready head. A failed resolve is
       completed with status 1 and never shown as resolved.
     - ``loop_circuit.m`` (``BUG_HANDOVER_POP``, deadlock and liveness
       checks), ``+test=workload`` (all frames in one circuit),
       ``+test=arbitration``
   * - M6
     - A register read that misses reads the entry's two words in two
       port-1 cycles. With the engine first on port 1, the engine can fetch,
       update and write back the same entry between them, and the host reads
       half an old and half a new entry.
     - serious
     - The two reads of an entry are issued in consecutive cycles with no
       write of it between, for register misses as for fetches.
       ``table_access`` serves each command whole, one at a time.
     - ``+test=tables`` (64-bit read with an engine update between its two
       requests, reads of entries while the cache evicts them).
       ``exchange_cache.m`` does not fail with ``BUG_SPLIT_MISS_READ``

   * - T1
     - The plan's tree budget reads inverter delays at 0.22 ns of input
       slew, but the built levels run at 0.32 to 0.40 ns. At the table's own
       loads the farthest gated flop arrives at 3.48 ns with the derate, at
       the script's limits 3.57 ns, and 3.90 ns where the stall rule lets a
       level reach 0.60 pF. Nothing timed the built tree before routing.
     - serious
     - The budget gives the stages of the built tree at their real slews.
       ``make tree-insertion`` times the tree from the port after the tree
       step and fails above 3.5 ns, and ``make signoff`` runs it.
     - ``make tree-insertion`` (runs/cts_2.rst, 3.546 ns at density 0.50,
       3.254 ns at 0.65, 3.322 ns at 0.60), ``make insertion-delay`` on the routed layout
   * - T2
     - The trunk and top nets of two items were never load-checked. With an
       odd count of levels the port inverter drives the tops of both trees
       directly. Three top items that pass 0.45 pF at their centroid make
       0.739 pF from the pin, 0.754 ns of slew and 3.917 ns at the latest
       flop.
     - moderate
     - With an odd count the trunk's load is taken from the pin, and above
       the top limit (0.55 pF) each tree gets a clkbuf_16 root, which keeps
       the polarity. With an even count the trunk carries only the two
       roots, and the tree step prints its load.
     - the tree step's log (``trunk of 2 loads, 0.51 pF`` at density 0.65,
       timed at 0.428 pF and 0.46 ns of slew in runs/cts_2.rst),
       ``make tree-insertion``
   * - T3
     - The tree balances stage count, not delay. Replaying the clustering on
       the macro pin positions gives a level-2 net with one load (0.041 pF)
       beside nets of 0.375 to 0.406 pF, so a port register on a sparse
       branch can arrive 0.76 to 0.84 ns before one on a full branch.
     - moderate
     - None in the tree script. The spread is measured on the built tree at
       every corner, and the sign-off command judges port skew on the routed
       layout.
     - runs/cts_2.rst (no register over 0.5 ns from the mean at any corner,
       11 clock gate copies 0.58 ns early at ss), the sign-off clocks check
   * - T4
     - Adding 0.05 to 0.55 gives 0.6000000000000001, so the stall rule stops
       without trying its documented 0.60 pF step.
     - minor
     - The comparison allows for rounding.
     - No run reaches it. Every level halves on the current floorplan, so
       the fixed line is not exercised
   * - T5
     - Four of nine level-2 macro drivers fall 127 to 199 um inside SRAMs.
       Legalization moves them away from their loads, which the load model
       does not see (about 30 to 50 ps a stage).
     - minor
     - A driver whose centroid falls on a macro is placed beside the macro,
       and its net's load is counted from there.
     - runs/cts_2.rst (the tree built and timed with the fix)
   * - T6
     - The 64 dout1 pins of the exchange table and login context meet in a
       shared mux, so the capture placement skips them. The paired pins are
       981 um apart, so one net is at least 490 um, about 0.107 pF against the
       pin's 27.56 fF.
     - minor
     - None in the capture script. The flow's design repair buffers those
       nets.
     - the sign-off electrical check on the routed layout (capacitance of
       every dout1 pin)
   * - T7
     - The plan's figures for the built tree cite a run record that does not
       exist.
     - minor
     - The record is written.
     - runs/cts_2.rst
   * - E1
     - Nets that repair splits or adds in the ECO have no parasitics in its
       session and count with the Liberty's wire load (about 0.33 fF at
       fanout 1, where 23 um of wire carry about 5 fF). In the resizer's own
       view 140 pins were still over after repair, and the stage does not
       fail on what is left.
     - serious
     - Not fixed in the session. An estimate for the new nets alone would
       replace the extracted parasitics of every other net in the session.
       The stage runs twice, so the second round repairs on the extraction
       of the first round's routes, it extracts again after routing and
       reports the pins still over, and sign-off's electrical check judges
       the final layout.
     - runs/eco_3.rst (eco3d: +0.029 ns after repair, -0.087 ns routed);
       release_6
   * - E2
     - Repair resized 39 registers, and the stage then routed their clock
       nets again after it had chosen the port registers to delay, 30 leaf
       and gate-copy nets among them.
     - moderate
     - Holding every cell on a clock net was tried. Repair then could not
       buffer a clock gate's enable net, whose loads are the gate copies
       (RSZ-3006), so the cells are not held and the rerouted clock nets are
       judged on the final layout.
     - not covered; the stage never finished (runs/eco_1.rst)
   * - E3
     - The stage took the mean over the port registers alone, at their late
       arrival, 3.960 ns, where the port budgets count from the mean over
       every core_clk register at the midpoint of early and late arrival,
       3.820 ns.
     - moderate
     - The stage takes the mean and each register's latency as the port
       budgets do.
     - the ``eco: routed`` line (0.734 ns, against sign-off's 0.739 ns on
       release_1)
   * - E4
     - The port registers were collected from at most 100 paths to each
       output, and 9 of sign-off's 636 were missing.
     - moderate
     - The registers are collected by fanout from the inputs and fanin to
       the outputs. The count is still 627, so the 9 differ by another rule
       of sign-off's. On release_1 they lie 0.33 ns early to 0.38 ns late,
       within the stage's 0.4 ns.
     - sign-off clocks (port skew)
   * - E5
     - The stage sourced the functional SDC again over the global route's
       constraints, replacing input delays that have a reference pin, which
       OpenSTA is known to crash on later.
     - minor
     - The stage keeps the global route's constraints, whose port budgets
       already count from the built tree.
     - the route log
   * - E6
     - Legalization in the ECO ran without the tie-cell padding that keeps
       npc.2 clean.
     - minor
     - The padding is set before legalization and cleared before the
       placement check, which flagged two tie cells that the routed
       release_1 database already had beside a neighbour.
     - sign-off drc
   * - E7
     - The stage was not in the flow settings, so ``make`` would not run it,
       and an edit to it would not rebuild the route stage.
     - minor
     - ``flow/config.mk`` set it and listed it among the route stage's
       inputs, until the stage was taken out.
     - not covered; the stage was taken out (runs/eco_1.rst)

   * - F1
     - The routing session wrote ``5_route.odb`` and ended without error
       when the router stopped with violations left, as in release_5 (60
       after 16 passes). ``design_is_routed`` asks only whether each net has
       a wire.
     - serious
     - The session fails when the router's violation report
       (``5_4_eco_drc.rpt``) is not empty.
     - the ECO routing logs of release_6 (empty report); not seen to fail
   * - F2
     - The antenna loop stops after three repairs, and the session went on
       whatever the last check found. eco3d needed all three (59, 4 and 1
       nets).
     - serious
     - The session fails when antenna violations are left.
     - the ECO routing logs of release_6; not seen to fail
   * - F3
     - A cell that kept its master and place but had one net changed had
       every net routed again: a buf_8 on the output of
       ``receive_read.rxbuf_read_address[4]`` rerouted the flop's clock leaf
       net ``core_clk_leaf_43_clock`` and removed its diodes.
     - moderate
     - Such a cell has only the nets that changed on its pins routed again,
       the old and the new.
     - release_6, round one: 184 nets named for routing, against 350 before
   * - F4
     - Setup repair with buffer or unbuffer moves while the incremental
       global route is open stopped with RSZ-0074 (found route to 1 pins,
       expected 2) on untouched nets, when forced with a 3 ns setup margin.
     - moderate
     - Not fixed. The stage repairs setup with no margin, where eco3d and
       release_6 reached no such move, and the error stops the stage.
     - not covered
   * - F5
     - A repeater point can fall inside a macro: both L-shaped paths of the
       net to ``place18287/A`` put it in ``login_context``, and detailed
       placement moved it 108 um, leaving segments of 195 and 739 um.
     - minor
     - A point on a macro moves to the macro's nearest side, 2 um out, and
       every point is kept inside the core.
     - release_6, round one
   * - F6
     - The stage unlocked every locked cell after legalization, the 42,769
       tap cells included.
     - minor
     - Only the cells that the stage locked are unlocked.
     - not covered
   * - F7
     - A failure after the routing session wrote ``5_route.odb`` (in the
       extraction after it) left the file, and the next ``make`` took it as
       up to date.
     - minor
     - The Makefile deletes the target of a failed recipe
       (``.DELETE_ON_ERROR``).
     - not covered
   * - V1
     - What a restart cleared, and when, was not stated. A port that had
       claimed 01 in the LISA it was sending when a LIP restarted it kept its
       claim record and claimed nothing in the next initialization, while
       another port took 01. A CONTROL.init write during the engine's third
       own LISM let the first LISM, returning while the start waited, make it
       master again, and a LIPA begun before the restart could be forwarded
       after it.
     - serious
     - Everything an initialization builds is cleared when the new one
       starts, a claim is made in one frame at most in each initialization,
       and from the request until the LIP phase ends no received word enters
       the init-frame buffer, so no frame begun earlier is judged. The
       buffer's old words are never read, so they are not cleared.
     - ``+test=init``: CONTROL.init as the engine's first LISM starts while
       LIPs of the first LIP phase are still on the loop, and the other port
       starting again inside the LIFA it forwards and the LIRP it sends
   * - V2
     - A repeating engine inserted IDLE into a run of LIPs when its receive
       clock was 200 ppm slow, and the port after it, which took any word
       but a LIP after its own LIP phase as a sign of a new initialization,
       started again on the next LIP.
     - moderate
     - A fill word inserted after a LIP is a copy of that LIP, and a fill
       word that the engine's own elasticity buffer inserts never ends a run
       of LIPs.
     - ``+test=repeat_fast`` and ``+test=repeat_slow``, ``pcs_clk`` stopped
       inside a LIP(F8,75) run
   * - V3
     - Whether a word read just after the LIP phase restarted initialization
       depended on the elasticity buffer's level, which no port shows.
     - minor
     - Inserted fill words never end a run of LIPs. A fill word that the
       buffer deletes is never seen, so a run broken by one fill word may or
       may not end there, and only a later LIP beyond those sent restarts.
     - ``+test=init``, which accepts a restart after a run broken by fewer
       than four fill words and does not require one
   * - V4
     - A disable during INITIALIZING can leave the other ports waiting. A
       LISM or LIFA that the disabled engine no longer absorbs circulates, and
       no port has a timer.
     - moderate
     - Not changed. A LIP phase on leaving would be a new function. The plan
       lists it under the limits of loop initialization, with CONTROL.init
       at another port as the remedy.
     - not covered. ``+test=init`` covers a disable in and after the first
       LISM, after which the other port finishes through the repeating
       engine
   * - V5
     - The rule for a received frame in progress when repeating begins was
       not written. Repeating after the engine's own EOF could put a received
       SOF straight after it with no fill word.
     - moderate
     - A received frame is repeated only from its SOF, and the rest of one in
       progress goes out as IDLE to its EOF. A SOF fewer than two ordered
       sets after the engine's own EOF is not repeated either.
     - every run fails on a data word or EOF outside a frame on
       ``ser_data``
   * - V6
     - The own-AL_PA rule said that nothing is updated, but a command
       resolved before a new initialization gave the engine its login's
       AL_PA has had its exchange entry advanced at resolve.
     - moderate
     - *Completions* gives both outcomes: at resolve, status 1 and nothing
       updated; later, status 1 before the frame is committed, with the
       resolve's update kept.
     - ``+test=init`` (a login that names the hard AL_PA that the next
       initialization gives), ``+test=tables``
   * - V7
     - A read of the beat that the framer was writing was held once for the
       bank 0 write and again for the bank 1 write, for 6 cycles.
     - moderate
     - The framer writes both words of a beat at one edge, so a read meets
       at most one write.
     - ``+test=workload``, reads at the beat being written, and its
       ``rx_read_cycles`` figure
   * - V8
     - A later beat of a stream that meets a framer write comes one cycle
       late, against "one beat a cycle".
     - minor
     - *Read requests and data* allows one extra cycle for each beat that
       meets a write.
     - ``+test=workload``
   * - V9
     - The outcome of CONTROL.init and a LIP a cycle or two apart, and of
       enable set again while a disable waits, was not given.
     - minor
     - The outcome for bit 2 is free within a few cycles, and setting enable
       again cancels a disable that has not taken effect.
     - not covered by the bench
   * - V10
     - The disable rule left out a frame that the framer has committed to,
       and the start rules stood in four places that had drifted apart.
     - minor
     - A disable sends a committed frame first, and the start rules stand
       once, in Loop initialization.
     - ``+test=arbitration`` (LIP against a committed frame); the disable
       case is not covered
   * - W1
     - Alone on the loop, CONTROL.init written while the engine's own LIPs
       of the previous LIP phase were still returning let them end the new
       LIP phase early. Its own fill words and LISM then armed a restart, and
       its own new LIPs restarted it again, 1,028 times in 500 us.
     - serious
     - A LIP restarts only when the engine has received more LIPs than it
       sent and may still have on the loop (step 1 of Loop initialization).
       Alone, every LIP received was sent, so its own words never restart
       it.
     - ``+test=init``, the engine alone with CONTROL.init written as its
       first LISM starts
   * - W2
     - A frame whose SOF had been repeated was repeated again from its
       middle when an initialization started inside it and a disable
       followed before its EOF, so 455 data words and an EOF left without a
       SOF.
     - moderate
     - A data word received while the engine does not repeat marks the frame
       as not repeated.
     - every run fails on a data word or EOF outside a frame on
       ``ser_data``
   * - X1
     - Three engines on a loop. The one that began the initialization sent
       about 42 LIPs until the wave returned and received 12, so its count
       held 30 LIPs that the others had absorbed. When the third port
       restarted by CONTROL.init, the second restarted on that and sent 12
       LIPs, which the first took as its own and replaced with IDLE. The
       third port never received a LIP, and no port finished.
     - serious
     - At first a good init frame and the end of the starting run cleared
       the count. Y1 and Y2 replaced both clears with the cut at the end of
       the starting run and the expiry.
     - ``+test=init``, three ports with 40 words of cable and a restart two
       ports on
   * - X2
     - The plan did not say whether the count goes below 0 or what reset,
       enable and disable do to it. Counted as a signed difference, LIPs
       received beyond those sent in earlier initializations let an engine
       later left alone restart on its own LIPs.
     - moderate
     - The count never goes below 0, a core reset sets it to 0 and a disable
       leaves it, and the plan says so.
     - not covered by a case of its own
   * - X3
     - A code violation inside the run of LIPs that began an initialization
       ended that run, and the engine restarted on the rest of it.
     - minor
     - A code violation does not end a run. A disabled engine before this one
       repeats a violation as IDLE, which still ends it, so the engine starts
       once more and the loop then finishes.
     - not covered by the bench
   * - X4
     - Start timing said that a CONTROL.init write and any LIP in the same
       cycle set IRQ_STATUS bit 2, while step 1 starts nothing on an own LIP.
     - minor
     - Start timing now names a LIP that starts an initialization by the
       rules of step 1.
     - not covered by the bench
   * - X5
     - The rule did not say where the record of the LIPs that began an
       initialization starts when a restarting LIP waits for an init frame's
       EOF, during which a short run of LIPs can pass whole.
     - moderate
     - The LIP that started an initialization counts as received, also when
       the start waited for an EOF, and the plan says so.
     - not covered by a case of its own
   * - Y1
     - The engine, 30 to 60 words of cable and two FC-AL ports with higher
       names that wait 200 to 400 words before their first LISM. CONTROL.init
       was written again after the engine's fourth LIP, so the end of the
       starting run did not clear the count, which still held 59 LIPs that
       the first port had absorbed. That port restarted as at power-up, the
       second restarted on it after its wait and sent 12 LIPs, and the engine
       took them as its own. No port finished, at 13 of 16 timings.
     - serious
     - At the end of the starting run the count is set to the LIPs sent since
       that run began, and it empties when the return wait passes after the
       last LIP sent (Z1).
     - ``+test=init``, case 1 of the restart cases
   * - Y2
     - The engine, 33 words of cable and two ports that followed the
       counted-LIP rule. The other ports' LIPs, arriving while the engine
       sent its own after a restart, took the engine's new LIPs off the
       count, and the end of the starting run cleared it with those LIPs
       still in the cable. They restarted the next port, that port's LIPs
       the one after, and those the engine, every 1.17 us without end.
     - serious
     - The run that started an initialization by LIP takes nothing off the
       count, and the good-frame clear is gone, so the wave of restarts on
       the engine's own LIPs comes back within the count.
     - ``+test=init``, case 2 of the restart cases
   * - Y3
     - Three engines, cables of 0 words. After a cold start the second and
       third held counts of 12 for LIPs that the port after each had
       absorbed. The first was started again by CONTROL.init and sent LIP
       until it received one. The second took 12 of them off its count and
       restarted on the 13th, the third took the second's 12 as its own, and
       the first's run, the second's starting run, never ended.
     - serious
     - A LIP phase that has a starting run goes on until that run ends, so
       the LIPs of the engine that restarts on the 13th reach the first (Z1).
     - ``+test=init``, restart cases
   * - Y4
     - The engine and two FC-AL ports that start nothing in their wait. The
       second restarted as at power-up, and the engine, on the fifth of its
       LIPs, sent 12 LIPs that the first absorbed in its wait. The second's
       endless run was the engine's starting run from then on.
     - serious
     - The same as Y3.
     - ``+test=init``, restart cases
   * - Y5
     - A disabled engine that repeats can insert a copy of a LIP, so a
       returning own run can be one LIP longer than the count, and its last
       LIP restarted the engine on its own words.
     - minor
     - The second LIP of a run to find the count at 0 restarts, not the first.
     - not covered by a case of its own
   * - Z1
     - The engine alone, its ``ser_data`` through 347 words of cable back to
       its ``pcs_data`` (round trip about 363 word times). Its own LIPs were
       still arriving 192 word times after its last LIP, when the count
       emptied and the run counted as another port's, so it started again on
       its own LIPs every 6.9 us without end. Every cable of 200 to 600 words
       did the same.
     - serious
     - Both waits are the return wait, since Z8 FC-AL's longest round trip
       and 192 word times. A LIP phase that has a starting run goes on until
       that run ends, so a run that the ports between absorb is answered.
     - ``+test=init``, the engine alone behind 200, 347 and 600 words of
       cable, started by CONTROL.enable and by CONTROL.init
   * - Z2
     - Three engines, 121 words of cable between each. After the first
       initialization the second and third hold counts of about 363 for LIPs
       that the port after each absorbed in its starting run. CONTROL.init is
       written at the first and the third in the LISM phase. The first stops
       its LIPs on the third's run, the second takes all of them as its own,
       and the third sends LIPs that no port answers.
     - serious
     - Not mended by the count. The return wait ends the stall within
       7.5 ms: the first counts the third's run as ended and starts again,
       and the second's count has emptied.
     - ``+test=init_long`` (``make bench-long``), the two hidden-start loops
       and the random loops
   * - Z3
     - Two engines, 100 and 12 words of cable. CONTROL.init reaches the
       second in the word time in which its starting run ends, with its count
       not at 0, so its LIPs go on without a gap and the first's run never
       ends.
     - serious
     - Not mended by the count. The return wait ends the stall as in Z2.
     - not covered by the bench
   * - Z4
     - An FC-AL port ahead of an engine that holds a count of about 363
       absorbed LIPs. Each restart passes the engine only as that port's 12
       LIPs, so the engine takes 31 of them as its own before it starts
       again, about 31 AL_TIMEs.
     - moderate
     - The count empties one return wait after the engine's last LIP.
     - ``+test=init``, the last long FC-AL loop
   * - Z5
     - The engine alone, 40 words of cable, CONTROL.init written twice within
       one round trip. The end of the second LIP phase's run sets the count
       to 0 while the third LIP phase's LIPs are still in the cable, and the
       engine starts once more on them, then finishes.
     - moderate
     - Not mended. The extra start sets IRQ_STATUS bit 2 and the loop
       finishes. The plan states it.
     - not covered by the bench
   * - Z6
     - The engine alone with two repeating ports that each insert a copy of
       the last LIP of a run. Its own returning run is two LIPs longer than
       its count, and the second extra LIP starts it again. With a copy from
       each on every pass it starts again without end.
     - moderate
     - Not mended. One copy in a run starts nothing. The plan states it.
     - ``+test=init`` covers one repeating port only
   * - Z7
     - The plan did not say from when the LIPs are counted that set the count
       at the end of the LIPs that began an initialization, where that run
       began before the start.
     - minor
     - They are counted from the start where the run began before it, and
       the plan says so.
     - not covered by a case of its own
   * - Z8
     - Two engines, 504 and 296 word times between them (round trip 800),
       each started by its host from a core reset, the second 240 word times
       after the first. Each LIP phase ends on the other's LIPs, 536 and 264
       words long, so the return waits (728 and 456) are shorter than the
       round trip. Each engine then takes the other's answer to its own wave
       as a restart, and the two start again without end with LIP phases of
       12 to 80 words. In random two-engine loops with a round trip of 600 or
       more and a second start within one round trip, 9 to 20% never
       finished.
     - serious
     - The return wait is fixed at 398,630 word times, FC-AL's longest
       round trip of 7.5 ms and 192 more, so it covers every wave of the
       engine's whatever ended its LIP phases. The stalls of Z2 to Z4 now
       last up to that long, and the plan states the bound.
     - ``+test=init``, the case and its mirror; ``+test=init_long``, eight
       random two-port loops
   * - Z9
     - The engine alone, round trip 363, CONTROL.init written again 250 word
       times into its LIP phase. Counted from that start, the LIP phase was
       113 words long, so the return wait of 305 ended the returning run
       early and the engine started again on its own words, every 364 word
       times without end. Every write 193 to 363 word times after the first
       did the same.
     - serious
     - The return wait no longer depends on the LIP phase (Z8).
     - not covered by a case of its own
   * - AA1
     - Three ports, cables of 1,000, 100,000 and 100,000 words (round trip
       201,000). CONTROL.init at the first at 0 and again at 410,000, in the
       LISM phase, and at the second at 599,000. The second holds a count of
       about 201,000 and hides the first's new LIPs, and its own start ends
       its LIP phase at once on the first's run, which the third's count
       hides. The first sends LIPs for 787,682 word times, 1.98 return waits,
       against the one return wait that the plan stated. In the random loops
       189 of 2,000 stalls were longer than one return wait, up to 2.61 with
       two starts during the stall.
     - moderate
     - Not mended. The stall ends by itself and the loop finishes. Over
       4,000 random loops of the same model every stall ended within one
       return wait and three round trips after the last start (at most 2.73
       round trips were needed), and the plan states that bound (Limits).
     - ``+test=init_long``, the hidden-start loops (one return wait each)
   * - AA2
     - Three ports, 66,000 words of cable each. CONTROL.init at the first at
       0 and again at 205,000, while the answer to its first LIPs still
       arrives. The second port's count hides the new LIPs, the new LIP phase
       ends after 13 LIPs, and the LISM that the first sent before the second
       start comes back after it and makes it master. In a two-port loop with
       starts at 0, 3,034, 7,381 and 7,932 a master took the LIFA of its
       abandoned initialization as its returned LIFA. 36 of 600 random loops
       did this, each with the lowest name as master and a finished loop.
     - serious
     - The low byte of each init frame's parameter field carries the mark of
       an initialization (plan, Marks). The engine gives its own LISM and its
       master frames the mark of its present initialization, keeps the mark of
       each frame that it forwards, and takes an own LISM or a master frame as
       returned only with its present mark or 00. A port that has forwarded
       no lower LISM in the present initialization discards every init frame
       but LISM (step 3), so no frame of an abandoned initialization goes
       round again behind a start, and by the time the present LISM returns
       every older frame has arrived.
     - ``+test=init``, two loops of one port of the plan's rule with the
       starts of the failing cases (2,315 and 1,062 words of cable; 2,735
       and 2,157); ``+test=init_long``, the three-port loop of 198,000 words
       with the second start after 390 own LISMs. Each fails on the RTL
       before the mend (LIFA 38 and 191,095 words after the first own LISM
       of the last start, against 3,377 and 198,000 of cable)
   * - AA3
     - Three ports, 212, 600 and 530 words of cable, and a run of 12 LIPs put
       on the loop by a port. Each port that passes a run on ends its LIPs
       some words after that run, and a fill word that the elasticity buffer
       inserted does not end a run, so the run comes back longer than the
       count, and a port starts once more.
     - moderate
     - Not mended. The loop finishes after the extra start. The plan states
       it beside Z6.
     - not covered by the bench
   * - AA4
     - A LIP that starts an initialization while an init frame is sent takes
       effect at that frame's EOF. The rule did not say when a starting run
       that ended during that wait ends, and a model that waited for an end
       that had passed sent LIPs without end.
     - minor
     - Such a run ends at the first word after the start that is not a LIP,
       and the plan says so.
     - not covered by a case of its own
   * - AA5
     - The end of the starting run, which sets the count, and the return
       wait, which empties it, can fall in one word time, and the plan did
       not give their order. Step 4 did not say that a returned frame counts
       only with the code of the frame that the master sent.
     - minor
     - The end of the run wins, and a returned frame must carry the code of
       the master's last frame. The plan says both.
     - not covered by a case of its own
   * - AA6
     - A neighbour whose word clock is 200 ppm fast gains about 80 words on
       the elasticity buffer over one return wait of LIPs, and LIPs are never
       deleted, so a run of LIPs longer than about 30,000 words overflows the
       buffer, drops LIPs and sets IRQ_STATUS bit 4.
     - moderate
     - Between frames the write side also deletes a LIP that is an exact
       copy of the word received before it, once two LIPs of its run have
       been written, from a write-side level of 14 (AA7). Every run keeps two
       LIPs and gets no other word inside it, and one deletion per copy
       against one word of drift per 5,000 holds the level in a run of any
       length.
     - ``+test=repeat_fast``, phase "a stalled port sends a run of 44000
       LIP(F7,F7)", which sets IRQ_STATUS bit 4 on the RTL before the mend
   * - AA7
     - The LIP deletion as first written used the fill words' level of 10.
       The write side's view runs up to 4 words above the true level and the
       read side's up to 3 below, so near a true level of 8 the write side
       deleted LIP copies while the read side inserted IDLEs in their place,
       and ``loop_init`` counted neither. ``+test=init_long`` at ``+seed=1``,
       whose ``pcs_clk`` is 27 ppm fast of the slot rate, deleted 278,941
       LIPs in its first 15.6 ms and failed a restart that the bench
       requires ("DUT did not start initialization again on a LIP from
       another port"). At a level of 12 it still deleted 51,474. A run of exactly
       two LIPs is never shortened, since the first is no copy and the
       second follows one written LIP.
     - serious
     - A LIP copy is deleted only from a write-side level of 14, a true
       level of 10 or more, where the read side never inserts. The same run
       then deleted 27 LIPs, at the drift. Those that remain, one LIP in
       5,000 of a run at 200 ppm, still leave the engine's LIP count that
       many higher until the return wait has passed, and in that time
       another port's restart run no longer than the excess starts nothing,
       a hidden start as in Z2 to Z4. That remainder is not mended.
     - ``+test=init_long`` (``make bench-long``), which failed at a level of
       10, and ``+test=repeat_fast``, the runs of two LIP(F8,75) and two
       LIP(F7,F7) after the stalled run. The remainder in the LIP count is
       not covered by the bench
   * - AA8
     - A core reset starts the marks again at 01. An own LISM sent with mark
       01 or 02 just before the reset can still be on the loop, passed on by
       the other ports, when the first or second initialization after the
       reset sends its own LISM with the same mark, and it makes the engine
       master early.
     - minor
     - Not changed. The mark is a register that the core reset clears, and
       a loop that holds frames across a reset of one of its ports is
       started again by that port's LIPs after the reset. The plan states the
       case (Limits).
     - not covered by the bench
   * - AA9
     - As first written, the mark took its next value at every start, so
       255 starts in one round trip, each stopped in its LIP phase, would
       bring the mark of an abandoned initialization back while its frames
       were still on the loop.
     - minor
     - A start gives the next mark only if an own frame went out with the
       present one, so a mark comes back only after 255 initializations that
       each sent an own frame within one round trip. The plan says so
       (Marks).
     - not covered by a case of its own. The bench checks that the own
       frames of each initialization carry one mark, never 00 and not the
       mark of the last initialization that sent an own frame, and that
       frames the engine takes as returned carry its present mark or 00
   * - AA10
     - Two ports with one port name each take the other's LISM, with the same
       mark or 00, for their own, and both can become master.
     - minor
     - Not changed. FC-AL requires unique port names; the plan states that
       PORT_NAME must be unique on the loop and written before
       CONTROL.enable (Limits).
     - not covered by the bench
   * - AA11
     - After the engine has begun to send its own LISM, a lower LISM that
       arrives is forwarded after the end of the own LISM being sent, so 0 to
       5 fill words of the six between own LISMs are lost to it.
     - minor
     - Not changed. The lower LISM is forwarded whole and the loop finishes;
       step 2 says that the port stops sending its own after the current one.
     - not covered by a case of its own

Raised and not changed
======================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Point
     - Reason
   * - The specification's limits hold no goal on the insertion delay.
     - The sign-off command's clock latency counts registers only and leaves
       the macro clock pins out. The project's insertion-delay script holds
       the 3.5 ns target instead.
   * - The cell ceiling is 70,000, twice the planned 35,000.
     - Synthesis settings alone move the count by half. The planned size is
       held by the exchange cache size set at first synthesis, not by the
       ceiling.
   * - In shift mode every port, the functional interfaces included, is held
       to 50% of the shift period.
     - The requirements give no shift budget, and 50% is at least as strict
       as any functional share.
   * - The read side inserts IDLE, or a copy of the LIP after a LIP. FC-AL
       practice inserts the current fill word, and an IDLE inserted into a
       repeated stream of ARBs can reopen the access fairness window of the
       ports downstream.
     - The specification and the repeat-path checker of the testbench both
       state IDLE. The effect is a fairness window opened early downstream,
       never a lost or reordered word. While the engine itself arbitrates the
       inserted IDLE leaves as ARB(own).
