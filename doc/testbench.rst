===================
fcal_port testbench
===================

The testbench ``fcal_port_tb`` places the engine in a model of an arbitrated
loop and drives its host ports, and it checks every word, notice, completion
and register read against a reference model written from *fcal_port
interface*. It is made of three files:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``tb/fcal_ref.sv``
     - reference model: ordered sets and word classes, the AL_PA table, CRC-32,
       frames and headers, loop initialization frames, the exchange table and
       login context with their updates and notice status, the register map
   * - ``tb/fcal_loop.sv``
     - the other ports on the loop, one ``loop_port`` object each
   * - ``tb/fcal_port_tb.sv``
     - clocks and resets, the SerDes and loop models, the host models, the
       checkers and the runs

The sign-off command builds the bench with Verilator and runs it once for
each plusargs entry of ``design.json``, with ``+period_ns`` set to the core
clock period. A run passes when its last line is ``BENCH PASS``. A watchdog
ends a run that hangs with ``BENCH FAIL``.


The loop around the engine
==========================

The SerDes model raises ``ser_ready`` in two of every three core cycles, so
the engine sends one word per 18.82 ns, the nominal receive word rate. Every
word taken on ``ser_data`` goes into the input queue of the loop model. Once
per ``pcs_clk`` cycle the loop model takes one word from that queue, passes it
through the chain of port models in loop order and drives the result on
``pcs_data``, ``pcs_k`` and ``pcs_sync``. Like a real port, the queue deletes
a fill word between frames when more than 10 words wait and sends IDLE when
fewer than 4 wait, so the loop keeps running when ``pcs_clk`` is 200 ppm off.
Inside a run of LIPs it sends the LIP again instead of the IDLE, which would
otherwise end the run for the next port. A test can hold ``ser_ready`` low for
a few cycles or stop ``pcs_clk``, which freezes the loop model with it. It can
also stall the loop, and the loop model then drives a queue of words of the
test's own, and IDLE after them, while it takes the words from ``ser_data``
and holds the port models still.

Each port model has its own port name, hard AL_PA and previous AL_PA, and it
follows the same rules as the engine:

- loop initialization, as master or by forwarding, with the claims in LIPA,
  LIHA and LISA and its entry in LIRP,
- a LIP phase of at least 12 LIPs that lasts until a LIP has arrived and,
  while a starting run is arriving, until that run has ended,
- a new initialization on a LIP from another port by the LIP count of the
  plan, with the starting run, the count set at its end and the second LIP
  at a count of 0, taken after the init frame it is sending,
- arbitration with or without the access fairness window,
- OPEN and OPENED, with R_RDYs for its own free receive buffers and frames
  sent only while it holds credit,
- closing, the responder never first.

A test can hold a model's R_RDYs, give them one at a time, give it up to 12
receive buffers, send a frame without credit, open with a replicate OPN, make
a responder close as soon as a frame has arrived, or mark a model port as
inactive, which makes it a plain repeater. It can make a model port send
fewer than six fill words after each init frame, and follow each init frame
with a bad copy of it, with its payload after the code word inverted and a CRC
error. A master can follow the LISA that has returned with a bad LISA of
bitmap 7FFFFFFF FFFFFFFF FFFFFFFF FFFFFFFE, with a CRC error, one word short
with a good CRC, or a code violation in place of its CRC. An inactive model
port can insert a copy of the last LIP of every run that passes it, as an
elasticity buffer may, and then deletes the third and later IDLEs of a gap
until it is back in step. A model port can
start a new initialization as at power-up, a set number of words into an init
frame of a given code that it sends, so that the frame is cut and the port
sends LIP until it receives one. The LIP it sends can carry other bytes
(LIP(F8,75)). A model port can also set the bitmap bits below a given bit in
every LIPA, LIHA and LISA it passes, for ports that are not modelled. Error
injection sits in the last port before the engine. A frame can carry a CRC
error, a code violation, a word with ``pcs_sync`` low, an ordered set inside
it, a short or long length or a foreign D_ID, and words can follow its EOF at
once. Words can also be injected between frames.

A model port sends its first LIP in the word that brings the LIP that started
it, and it counts a LIP in the word in which it passes. The starting run is
taken as the first run of LIPs received after a start, when a LIP started the
initialization or when that run arrives with the count at 0. Its LIPs take
nothing off, the port sends LIP until it has ended, and its end sets the count
to the LIPs sent since it began. The count stops at 1,048,575. It empties
when the plan's return wait of 398,630 words passes after the last LIP sent,
and a first run that goes on that long after the LIP phase counts as ended,
as in the plan. After an
initialization that a LIP started, the count of a model port holds its whole
LIP phase, although the port after it absorbed those LIPs, until received LIPs
take it down or the return wait empties it. A LIP of another port restarts
the port only when it is the second in its run to find the count at 0.

Each model port has a restart rule, set per port. The default is the rule of
the plan. The other two stand for ports that the engine must work with:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - What starts the port again in initialization
   * - ``RULE_PLAN``
     - The second LIP of a run to find the count at 0 outside the starting
       run, once the LIPs that began the initialization have ended.
   * - ``RULE_EARLIER``
     - The same arming, but every received LIP takes one off the count.
       There is no starting run and no count set at its end, and the count
       stops at 65,535. A good init frame other than the port's own LISM
       clears the count, and so does the end of the LIPs that began an
       initialization that started with the count at 0.
   * - ``RULE_AL_TIME``
     - Any LIP that arrives after its LIP phase and AL_TIME (``lism_wait``
       fill words). A LIP that arrives during the wait starts nothing, and a
       lower LISM that arrives then is forwarded. This is the FC-AL port
       with its AL_TIME wait.

Only a ``RULE_PLAN`` port lengthens its LIP phase for a starting run. The other
two end it once 12 LIPs have been sent and a LIP has arrived.

A model port can also start a new initialization as at power-up at a given
word, and it counts the LIPs, SOFs and starts it has seen, so that a test can
act on them. Each model port can have a cable of a set number of words after
it. An inactive port keeps its cable, so that it stands for a cable alone.


Host models
===========

The register host runs the four-phase handshake on ``reg_clk``. One process
serves every request in order and raises ``reg_req`` only after it has seen
``reg_ack`` low. Every access must be acknowledged within 68 core cycles and
4 register cycles of the request, which is the 64-cycle bound plus the
crossing.

The transmit host presents commands as soon as ``txp_cmd_ready`` allows and
streams each command's payload after the command has been taken. In the line
rate runs it holds itself to the stated host response: beats go back to back
while ``txp_data_ready`` is high, and once a beat has waited on a low
``txp_data_ready`` the next beat is presented 20 core cycles after that beat
was taken. In the other runs the gaps are random, up to 20 cycles.

The receive host takes every notice and reads each buffer with
``rxp_data_ready`` high (line rate runs) or with random stalls. It reads a
frame in one request or two, and the last request releases the buffer. A
test can hold releases to keep the buffers full, hold notices, and add reads
of a buffer that holds no notified frame, whose data is not checked.


Reference model and checks
==========================

The CRC-32 model is checked at the start of every run against two values from
``zlib.crc32`` (a LISM frame and a short data frame). The checks below run in
every run.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Rule
   * - Sent frames
     - Every frame in a circuit matches the next command in order: each header
       word, the payload, the CRC, SOFi3 for SEQ_CNT 0 and EOFt for F_CTL
       bit 19. Its D_ID is the circuit partner. Commands with an invalid
       exchange or login entry, or with a login entry that names the
       engine's own AL_PA, send nothing, leave the exchange entry unchanged
       and complete with status 1. The own AL_PA is compared when the
       command is accepted and again when an initialization ends while the
       command waits, and the head command, which may have been resolved
       before, may keep the update of its resolve. An OPN whose destination
       and source are both the own AL_PA fails the run.
   * - Completions
     - One per command in command order, and status 0 only after the EOF has
       been taken on ``ser_data``.
   * - Received frames
     - The bench classifies each frame entering on ``pcs_data`` in a circuit
       as good or bad. Each good frame gives the next notice, with the status
       and entry update of the reference model. A notice never names a buffer
       that still holds an unreleased frame, and every beat read matches.
       A read accepted with ``rxp_data_ready`` high and no other read
       outstanding has its first beat on ``rxp_data`` within 5 core cycles,
       and in exactly 4 in the reads of ``+test=workload`` that go to a
       buffer the framer is not writing.
   * - Transmit credit
     - A shadow level counts R_RDYs received minus SOFs sent in the circuit
       and must never go below 0. With a ready frame for the partner and
       credit settled for 64 cycles, eight IDLEs in a row fail the run.
   * - Receive credit
     - A shadow level counts R_RDYs sent minus frames received, plus buffers
       held. It must stay at or below 3 in every cycle, where a bad frame's
       buffer is freed at the first word that shows the fault. An owed
       R_RDY that stays unsent for 64 cycles and eight IDLEs fails the run,
       and no R_RDY may follow the engine's CLS.
   * - Repeated words
     - While the engine repeats, each word on ``ser_data`` must be the next
       word received or a word inserted between frames, which is an IDLE
       or, after a LIP, a copy of that LIP. While the engine
       arbitrates, ARB(own) may stand in place of an IDLE, an inserted IDLE
       included, or of a lower-priority ARB. Only fill words between frames,
       and LIPs that copy the word before them from the third LIP of a run
       on, may be dropped. The checker starts at a marker word, and its
       shadow of the elasticity level (words received and not yet sent) must
       stay within 28. The level is judged only when a word that is never
       deleted is at the front of the checker's queue, because inside a run
       of fill words or LIPs the checker cannot tell a deleted word from a
       repeated one.
       While a test has stopped ``pcs_clk`` inside a frame, an IDLE may also
       stand inside the frame, for the code violation that the empty buffer
       gives. Once the engine has been enabled, a data word or an EOF outside
       a frame on ``ser_data`` fails the run, so the engine never starts to
       repeat a received frame from its middle.
   * - Arbitration
     - ARB(own) only with a command whose payload is complete, and with
       fairness on only after an IDLE has come by since the engine's last
       circuit as opener. A higher-priority ARB is always repeated. ARB(own)
       is not sent in a circuit. The one exception is an OPN for the engine
       that arrives on ``pcs_data`` while it arbitrates. The words already in
       the elasticity buffer and repeat path may then still leave as
       ARB(own), for as many slots as those can hold (28).
   * - Closing
     - Outside its own circuits the engine sends a CLS only in place of one it
       has received, so a CLS answered or repeated after the circuit has
       ended fails the run.
   * - Loop initialization
     - Every init frame the engine forwards or originates equals the
       received frame after the engine's own update. The engine forwards
       lower port names only. As master it sends each frame after the
       previous one returned, and it takes as returned only a frame whose SOF
       reached ``pcs_data`` after the SOF of its own frame of that code in
       this initialization left on ``ser_data``, by at least the cable delay
       where a run sets one. Its own frames of one initialization (own
       LISMs and frames as master) must carry one mark, never 00 and not the
       mark of the initialization before, and a frame it forwards must keep
       the mark it arrived with. It may become master only on an own LISM,
       and take as returned only a frame, with its present mark or 00, and
       it forwards frames other than LISM only after a lower LISM. Every
       init frame it has begun must leave
       whole, whatever the state does meanwhile, so a LIP or a SOF inside it,
       or a bad CRC, length, code or header, fails the run. A frame begun
       before the current initialization started, or before its LIP phase
       ended, is not used. After every start the engine must send LIP within
       100 words outside frames. An initialization that starts in a circuit
       may let one frame of a command leave ahead of the first LIP, checked
       as a frame of the circuit with its six ordered sets before it. A
       frame of a command after that LIP fails the run. STATUS, ALPA_MAP and
       LOOP_MAP match at the end.
   * - Restarts in initialization
     - The bench keeps two bounds on the engine's LIP count from the LIPs on
       ``ser_data`` and ``pcs_data``. Every LIP sent raises both, the lower
       bound up to 1,048,575 and the upper bound up to 16 more. Both are set
       at the end of the first run, to the LIPs sent since it began less or
       plus 16, and a core reset sets both to 0. The lower bound empties 32
       words before the plan's return wait of 398,630 words has passed after
       the last LIP on ``ser_data``, and the upper bound 32 words after it,
       since the engine counts the wait a few slots ahead of ``ser_data``.
       The first run counts as ended at the same two points. The upper bound takes
       nothing off in the first run, and the lower bound nothing in the
       first run after a start by LIP. A LIP on ``pcs_data`` may start the
       engine again once the first run may have ended and the lower bound is
       within 16 of 0. One such LIP is enough, because the engine's
       elasticity buffer can insert a second. A restart is required, on
       ``ser_data`` within 128 words, after 16 LIPs in one run that find the
       upper bound at 0 once the first run has surely ended (four fill words
       or any other word after a LIP). Between the two a restart is accepted
       but not required, and a restart outside both fails the run. After a
       start by a LIP, and after a restart on a run that is still arriving
       and in which two LIPs found the upper bound at 0, the LIP phase must
       not end on ``ser_data`` while that run still arrives on
       ``pcs_data``. When the LIP phase that was running ends on
       ``ser_data`` before a CONTROL write that starts an initialization has
       been acknowledged, the LIPs after the next init frame are taken as the
       write's LIP phase, and bit 2 may then be set. While a write that
       clears CONTROL.enable waits for its acknowledgement, a LIP on
       ``ser_data`` is not taken as a restart, because the disable can
       already have taken effect and the engine then repeats the LIPs it
       receives.
   * - Counters and interrupts
     - COUNT_RX_FRAMES, COUNT_BAD_FRAMES and COUNT_TX_FRAMES match the
       bench's counts, and IRQ_STATUS holds every bit that an event set and no
       bit that none could set. Bit 2 may be set only by a LIP that started
       an initialization or started it again.
   * - Resets
     - ``ser_valid``, every ready and every valid are low during core reset,
       ``reg_ack`` is low during register reset and from the fourth
       ``reg_clk`` edge of a core reset, and ``ser_valid`` is high within 24
       cycles after core reset ends.

Where the order of two requests is free, as with a register write and an
engine fetch of the same entry, the bench accepts either outcome and then
checks that the table holds the value of the outcome it saw.


Runs
====

Run times are the wall times that Verilator reports for each run, from a
Verilator build of this bench outside the sign-off command on the RTL of
commit 22c21c0, with the twelve runs at ``+seed=1`` and ``+test=init_long``
at seeds 1 to 5 all at once on 15 cores. ``+seed`` sets the seed of the
drawn cases of every run (default 1), and the times are those of
``+seed=1`` except for ``+test=init_long``, whose range is that of the five
seeds. They vary by up to a few seconds with the load of the machine.

.. list-table::
   :header-rows: 1
   :widths: 24 60 8

   * - Run (plusargs)
     - What it checks
     - Time (s)
   * - ``+test=workload``
     - Two-port loop, 15 frames out and 12 in with 2,048-byte payloads in one
       circuit, host at the stated response. Then three 512-word frames in
       with no notice taken, and one-beat reads, one after another, in turn
       of the buffer being received and of the next buffer, each at the
       beat that lags the last payload word on ``pcs_data`` by 4 to 19
       words in turn, so that reads meet the framer's writes of the same
       beat. A read of the next buffer must take 4 cycles. Prints the three
       figures.
     - 0.5
   * - ``+test=init``
     - A three-port loop with a hard port at 08, in which the engine, with
       a soft AL_PA, becomes master by port name and takes 01 in LISA.
       CONTROL.init with the previous AL_PA claimed in LIPA. LIP from another
       port that becomes master and fills with ARB(F0), with the engine's
       hard AL_PA claimed in LIHA and the master's ARB(F0) fill words
       repeated by the engine as a non-master. A full loop that leaves the
       engine not participating while two commands wait. After the next
       initialization the first is sent, and the second, whose login names
       the hard AL_PA 23 that this initialization gives the engine,
       completes with status 1. A two-port loop. A soft claim with
       AL_PA 00 free, which must take 01. Thirteen soft claims with every
       lower bit taken, at bitmap bits 7, 15, 16, 23, 31, 39, 48, 55, 71, 80,
       103, 112 and 127, so that the lowest clear bit falls at offsets 7, 15,
       16, 23 and 31 of the four bitmap words. Init frames back to back in
       the two-port loop: the master sends every frame, its own LISMs and
       LIFA to LILP, two fill words ahead of its bad copy and the copy two
       fill words ahead of its next frame. The elasticity buffer deletes only
       the third and later fill words of a gap, so two is the fewest that
       ``loop_init`` receives, and each copy is stored into the buffer that
       ``loop_init`` is still forwarding the frame from. The copies must be
       dropped, and every frame of the seven codes must be followed on
       ``pcs_data`` by a SOF two words after its EOF. The master's bad LISA
       after the good one has returned, with a CRC error, one word short and
       a code violation in place of its CRC, each of which must leave
       ALPA_MAP as the engine forwarded it. The other port starting a new
       initialization 8 words into the LIFA it forwards, with the engine
       master, and into the LIRP it sends as master. The engine must start
       again, both ports must finish, and IRQ_STATUS bit 2 must be set.
       Then the other port waits 300 fill words after its LIPs before its
       first LISM, as FC-AL ports wait AL_TIME. With a higher port name it
       forwards the engine's LISM and starts a new initialization 6 and 30
       words into each frame it forwards from LISM to LIRP, so that the
       engine as master has received only its own frames. With a lower port
       name it starts one 100 words into its wait, before any frame of its
       own, and 4 words into its first LISM. Each time the engine must start
       again and both ports must finish.
       CONTROL.enable cleared. Then CONTROL.enable cleared 0 to 45 core
       cycles after the engine's first LISM starts, in steps of 3, so that
       the write lands in that LISM, in the gap after it and in the next
       one, while the other port finishes its initialization through the
       repeating engine. With the engine alone on the loop, CONTROL.init
       written and then CONTROL.enable cleared inside its LIRP, and
       CONTROL.init written as its first LISM starts, while LIPs of the
       first LIP phase are still on the loop. Each frame must leave whole,
       the last initialization must start once only and finish, and
       IRQ_STATUS bit 2 must stay clear.

       The restart rule runs follow, with the engine's port name at
       1000000000000000. In the first, a cable of 30 to 60 words leads from
       the engine to the FC-AL ports P1 and P2 (``RULE_AL_TIME``, higher
       names, AL_TIME of 200 to 400 words). CONTROL.init is written, and
       again after the engine's fourth LIP, so that the engine sends LIP
       until P2's 12 arrive, 35 to 67 after the second write at seed 1. P1 then starts
       again as at power-up, between the arrival of the engine's LISM at P1
       and the arrival of the first good frame of another port at the
       engine. That window is measured once with 45 words of cable and moved
       with the cable. P2 starts again on P1's LIPs once its wait has ended.
       The engine must start again on P2's first 12 LIPs, so that P2 starts
       exactly once, IRQ_STATUS bit 2 must be set, and every port must finish
       within 100 us. The cable, both AL_TIMEs and the restart point are
       drawn from the seed for each of 16 runs. The restart point stays 20
       words clear of the end of the window, because the window of a run can
       be one LISM with its fill words shorter than the one measured.

       In the second, a cable of 33 words leads to port A (09F2FF98AE3E1CF0)
       and port B (10000033D0A791B9), which send their first LISM one fill
       word after their LIPs. B's host starts an initialization, and again
       while the engine forwards A's LISM. The engine's host writes
       CONTROL.init 10 ns after the next LIP reaches A. With A and B on
       ``RULE_EARLIER``, A starts again on that LIP, and the earlier
       ``loop_init`` then starts again about every 1.2 us without end. With A
       and B on ``RULE_PLAN``, A takes that LIP for its own wave. In both runs
       the engine must start at least three times, with bit 2 set, and every
       port must finish within 60 us.

       In the third, R0 and R1 (``RULE_PLAN``) sit behind cables of 21, 21
       and 9 words. R0 starts as at power-up, R1 starts on its LIPs and the
       engine on R1's. R0 starts again 0, 60, 120 and 180 words after the
       engine's first LISM has reached it. R1 starts again once R0's LIPs
       have taken its count to 0 and sends LIP until R0's run has ended, while
       the engine's count still holds the LIPs that R0 absorbed. The engine
       must start again on R1's LIPs and every port must finish within
       60 us.

       Three loops follow from the review of the restart rule. In the first,
       the engine and Y0 and Y1 (``RULE_PLAN``) form a loop with no cable.
       Y0 starts as at power-up, and its host starts it again 30, 60 and 120
       words after its LIP phase, while the engine and Y1 still count the
       LIPs that the port after each absorbed. The engine takes its count
       off Y0's LIPs, must start again and must finish with every port
       within 60 us. The same loop then runs with the engine as the port
       that is started twice, by CONTROL.init 30, 60 and 120 words after its
       LIP phase on ``ser_data``, so that Y0's count hides the first of the
       engine's LIPs and the engine sends LIP until Y0 and Y1 have started
       again on them. In the second, the FC-AL ports P1 and P2
       (``RULE_AL_TIME``, AL_TIME 300 words) follow the engine, and P2 starts
       again as at power-up 60, 100 and 140 words after CONTROL.init, and
       100 words after it with 40 words of cable. The engine starts again on
       P2's LIPs, and since P2's run is its starting run and P1 absorbs the
       engine's LIPs in its wait, the engine sends LIP until P1's wait has
       ended and P1 starts again on them. The engine must start again and
       every port must finish within 100 us. In the
       third, the engine is alone with a repeater that inserts a copy of the
       last LIP of a run, and 20, 40 or 60 words of cable. CONTROL.init is
       written, and again as the engine's first LISM starts, while the tail
       of the first LIP phase is still in the cable. The repeater inserts
       after every run, and then only from the second write on. The engine
       must not start again on its own words and IRQ_STATUS bit 2 must stay
       clear.

       The long loops follow, from a core reset and with IRQ_ENABLE at 1F.
       The engine is alone behind 347, 200 and 600 words of cable. It is
       started by CONTROL.enable, and then by CONTROL.init, written again as
       its first LISM starts while its own LIPs of the LIP phase before are
       still coming back. Behind 347 words its first LIP comes back
       6.77 us after the write of CONTROL.enable and its last 13.65 us after
       it. The engine must start once for each write, become loop master at
       AL_PA 01, set IRQ_STATUS bit 0 and leave bit 2 clear, and STATUS must
       show loop_up.

       The FC-AL ports P1 and P2 (``RULE_AL_TIME``, AL_TIME 450 and 500
       words, longer than the round trip of about 370 words) then follow the
       engine behind 150, 100 and 100 words of cable. CONTROL.init starts
       the loop, then P1 starts it, then P2 with P1 starting again 300 words
       later, then CONTROL.init with P2 starting again 400 words later, and
       the same with P1 also starting again 1,500 words later. Every start
       must finish within 400 us, and the last within 800 us. Two and then
       three ports on ``RULE_PLAN`` (Q0 to Q2) follow behind 350 words of
       cable in all. CONTROL.init starts each loop, then a port starts it
       with another port or CONTROL.init starting again 300 words later,
       and then CONTROL.init with a port starting again 400 words later.
       Every start must finish within 400 us.

       The last two loops start from a core reset with the cables empty and
       IRQ_ENABLE at 1B: the engine and Q (``RULE_PLAN``), 490 words of
       cable from ``ser_data`` to Q and 285 from Q to ``pcs_data``. The
       engine is started by CONTROL.enable and Q by its host 240 words
       later, so each LIP phase ends on the other's LIPs long before its own
       wave has come round. In the mirror case Q starts first, the engine
       240 words later, with 285 and 490 words of cable. Each loop must be up
       within 1 ms and stay up for 100,000 core cycles, with no start beyond
       the two, the engine master at AL_PA 01, IRQ_STATUS bit 0 set and bit
       2 clear. A hung loop is recovered by disabling the engine,
       resetting the model ports, emptying the cables and setting
       CONTROL.enable, so that the next case starts with every port up.

       Two loops of own frames from an abandoned initialization follow, each
       from a core reset with the cables full of IDLE and IRQ_ENABLE at 1B,
       with the engine and S1 (``RULE_PLAN``, higher name). In the first,
       2,315 words of cable lead to S1 and 1,062 back. CONTROL.enable is
       written at word 0, CONTROL.init at 88, S1's host starts S1 at 4,056
       and CONTROL.init is written again at 6,652. In the second, with 2,735
       and 2,157 words, S1's host starts S1 at 0, 896 and 8,999, and
       CONTROL.enable is written at 9,000. The engine must become master at
       AL_PA 01, send its LIFA no sooner after its first own LISM of that
       initialization than the cables take, and set IRQ_STATUS bit 0, and
       STATUS must show loop_up.
     - 17
   * - ``+test=arbitration``
     - A higher-priority port winning while the engine arbitrates,
       hand-over between destinations with fairness on, with ``pcs_clk``
       stopped for 60 core cycles as the first circuit ends, so that the
       engine inserts IDLEs while its next command waits for the window and
       must not arbitrate on them. The same with fairness off, an OPN for the
       engine while it arbitrates. LIP(F8,75) from the port between the
       partner and the engine, on ``pcs_data`` 16 to 0 words before the EOF
       of the second of three 512-word frames, in steps of 2. A frame that
       the engine has committed to leaves whole ahead of the LIP, the
       partner receives all three frames whole, and at least one of the nine
       LIPs must find a committed frame.
     - 1.0
   * - ``+test=credit``
     - A login entry with every reserved bit set and no R_RDY for 300 word
       times, zero-credit waits with one partner buffer, two R_RDYs 0 to 12
       word times apart around the engine's SOF, buffers full with a frame
       without credit, a new circuit with all buffers held, one R_RDY per
       released buffer and the lowest free buffer first, replicate OPN. A
       partner with 12 receive buffers that frees none for 1,500 word times,
       so that all 10 frames must go on the 12 R_RDYs of the open and the
       transmit credit passes 8. A partner that sends CLS as soon as the
       engine's frame has arrived, so that the two CLSs cross and the engine
       must end the circuit without a second CLS.
     - 0.6
   * - ``+test=exchange``
     - 64 exchanges interleaved, each a command out and two data frames
       back, so a cache of 16 to 48 entries evicts. RX_ID learning, each notice
       status bit, OX_ID above 127 and an invalid entry, commands on an
       invalid exchange, an invalid login and a login that names the
       engine's own AL_PA, commands of 33 and 1 payload words, every entry
       read back.
     - 0.7
   * - ``+test=errors``
     - CRC error, code violation, ``pcs_sync`` low, an ordered set inside,
       5 and 520 data words and a foreign D_ID, each between good frames,
       two of which have odd payloads of 31 and 1 words. Two good frames
       that end in the received forms BCB5D5D5 (EOFn) and BCB57575 (EOFt).
       Unknown ordered sets, BCB55555 among them, and code violations outside
       frames against COUNT_UNKNOWN. ``pcs_clk`` stopped inside a frame (elastic error).
       A CRC error in the last frame of a circuit, counted once the circuit
       has closed. Two bad frames, one with a wrong CRC and one of 5 data
       words, each followed at once by data words and a second EOF that would
       make it good if it were still open. Their last word before the EOF
       carries the EOF's own bits, so the CRC after the extra words comes out
       good whether or not a receiver counts the EOF in that word's place.
       ``ser_ready`` is held low for 3 cycles inside each, and MRKs follow the
       extra words, so that the elasticity buffer inserts no IDLE behind the
       EOF. IRQ_STATUS write-one-to-clear.
     - 0.3
   * - ``+test=repeat_fast``
     - Receive clock 200 ppm fast. The other ports initialize through the
       engine while it does not participate, with ``pcs_clk`` stopped for 30
       core cycles inside their LIP(F8,75) run, so that the engine inserts
       copies of the LIP. 24 frames between two other ports through
       the engine while it does not participate, then again while it
       participates, with unknown ordered sets and MRK between frames. Fill
       words must be deleted. Between the two, while the engine does not
       participate, a stalled port in front of it sends 44,000 LIP(F7,F7) and
       then 1,500 groups of two LIP(F8,75) and two LIP(F7,F7), 0.94 ms in all,
       with the ports behind it held still. The long run takes the buffer to
       the LIP delete level, and the runs of two then arrive at that level,
       so that a LIP deleted from a run of two, or a LIP taken as a copy of
       one with other bytes, fails the repeat check. The engine must send the
       LIPs without another word among them, and IRQ_STATUS bit 4, which a
       dropped word sets, must stay clear. Then ``pcs_clk`` stopped for 80
       core cycles inside each of six repeated frames, each stop a core cycle
       later than the one before, so that the buffer runs empty at another
       slot phase. The engine must send IDLE for the empty buffer and never a
       word it has not received, and each of the six frames must arrive
       broken.
     - 2.2
   * - ``+test=repeat_slow``
     - As ``repeat_fast`` with the receive clock 200 ppm slow and without the
       stalled port. IDLEs must be inserted.
     - 1.3
   * - ``+test=open_slow``
     - As ``workload`` in an open circuit with back-to-back frames both
       ways, 80 frames in and 83 out, and the receive clock 200 ppm slow. No
       frame may be bad and no elastic error may be set.
     - 1.9
   * - ``+test=tables``
     - A register write of an entry swept across a command's fetch and
       across a received frame's update, a 64-bit read with an update between
       its two requests, reads and writes of dirty entries while the cache
       evicts them, a login entry rewritten while commands resolve it.
     - 0.5
   * - ``+test=resets``
     - Random inputs and random reset timing from the start, each reset in
       each of 14 ``reg_clk`` cycles of a register write, then each reset
       alone and all together in mid-traffic at 190 ns, with a register read,
       a command and a buffer read in the first cycle after each reset ends.
     - 0.8
   * - ``+test=registers``
     - Reset values of every register, read-write patterns and reserved
       bits, writes to read-only registers, unused addresses, byte address
       bits, all 256 table entries through both windows, a high-word write
       after a low-word write of another entry, a high-word read after a
       low-word read of the neighbouring entry in both windows, every
       interrupt cause with IRQ_ENABLE and ``reg_irq``, register accesses at
       line rate.
     - 1.2


Figures
=======

The workload run prints three figures for the locked goals. The values below
come from ``+test=workload`` in the bench check named under Runs. The reads of
the main phase take 4 cycles, and 5 of the 144 reads of a buffer being written
take 5, because they meet the framer's writes of their own beat.

.. list-table::
   :header-rows: 1
   :widths: 30 50 10 10

   * - Figure
     - Meaning
     - Value
     - Goal
   * - ``tx_frame_words``
     - slots from the first to the last SOF sent, over frames less one,
       rounded up
     - 527
     - 527
   * - ``rx_frame_words``
     - ``pcs_clk`` cycles from the first to the last SOF received, over
       frames less one, rounded up
     - 527
     - 527
   * - ``rx_read_cycles``
     - longest time from an accepted ``rxp_req`` to its first beat on
       ``rxp_data``, with ``rxp_data_ready`` high, in core cycles
     - 5
     - 5


Loops that stall for a return wait
==================================

A start that a held LIP count hides from the other ports stalls the loop for
up to one return wait, 7.5 ms, as the plan states. Runs that contain such
stalls would make the sign-off command's gate-level simulations of the bench
too long, so they form the run ``+test=init_long``, which ``make bench-long``
builds with Verilator outside the sign-off command, with the kit's SRAM model
and the clock gate model of ``tb/kit_cells.sv``, and runs at ``+seed=1``. It
passes when its log holds ``BENCH PASS`` and no ``BENCH FAIL``. CI and
``make signoff`` run it.

.. list-table::
   :header-rows: 1
   :widths: 24 60 8

   * - Run (plusargs)
     - What it checks
     - Time (s)
   * - ``+test=init_long``
     - The two hidden-start loops, X and Y (``RULE_PLAN``) behind the engine
       with 150 or 30 words of cable, 20 words between X and Y and 10 after
       Y. CONTROL.init starts the loop. 400 words after the engine's LIP
       phase CONTROL.init is written again, and Y's host starts Y 20 words
       later. Every port must finish within 60 us and one return wait.

       Then 16 random runs, each with 2 or 3 ports on ``RULE_PLAN`` with
       random port names and cables of 0 to 120 words before, between and
       after them. CONTROL.init starts each run, and one or two restarts
       follow (CONTROL.init or a port's power-up) at random words within
       L = 8 (cable words + ports + 20) + 200. Every port must finish within
       4 L words and one return wait.

       Then 8 random loops of the engine and Q from a core reset, as the last
       two loops of ``+test=init``, with 300 to 600 words of cable from the
       port started first to the other, 150 to 450 back, and the second start
       drawn within one round trip. The first port is drawn too. Each loop
       must be up within 1 ms and stay up for 100,000 core cycles with no
       further start. A hung loop is recovered as in ``+test=init``.

       Last, the engine, S1 and S2 (``RULE_PLAN``) with 66,000 words of cable
       after each, a round trip of 198,000 words, from a core reset.
       CONTROL.enable is written at word 0 and CONTROL.init at 204,995, when
       about 390 own LISMs of the first initialization are on their way
       round. The checks are those of the two loops of abandoned frames in
       ``+test=init``.
     - 126 to 156

Open misses
===========

Every run ends with ``BENCH PASS`` on the present RTL, and ``+test=init_long``
also at ``+seed=3`` to ``+seed=5``. At ``+seed=2`` ``+test=init_long`` fails
one check, the last one of the run::

  CHECK FAIL long loop initialization IRQ_STATUS reads 05, must have 01, may have 01

Its last drawn loop starts the engine 812 words after Q with 559 words of
cable back, so CONTROL.enable takes effect while Q's LIPs arrive and bit 2 is
free. The loop's own check allows bit 2 there, but the check at the end of
the run does not, and no LIP was deleted in that loop. On the RTL of 1f60beb,
before the LIP deletion, the run draws other loops and passes. The earlier form of ``+test=init``, which
held the random restart runs, failed one check of a drawn loop at ``+seed=4``
on the RTL before the fixed return wait ("IRQ_STATUS bit 2 set with no LIP
start", random run 13, 2 ports), and the cause was not found. The draws have
changed since, and that loop is not drawn again.

These results come from Verilator builds of the bench outside the sign-off
command on the present RTL.

In the hidden-start loops the engine's first LIP phase lasts a round trip. X
starts on the first of those LIPs, and since the engine's run is X's starting
run, X sends LIP until that run has ended, so X's count holds about 200 LIPs
that Y absorbed. The engine's host starts it again 400 words after its LIP
phase, and Y's host starts Y 20 words later. X takes the engine's new LIPs off
its count, so no LIP reaches Y at first, and only the return wait ends the
stall: X's count empties and the engine counts Y's run as ended. Y sends
398,862 LIPs with 150 words of cable and 398,742 with 30 before the loop is
up, one return wait each. The count of LIPs that a port after absorbed is a
weakness of the plan's rule, which the return wait bounds but does not remove
(*fcal_port design review*, rows Z2, Z3 and AA1).

In the last long FC-AL loop P2 starts again 400 words after CONTROL.init and P1
1,500 words after it. The engine's count holds the LIPs of a LIP phase that P1
absorbed, until the return wait empties it. The loop is up 103.2 us after the
write, against 87.7 us without P1's second start.

Mutants
=======

The mutants check of the sign-off command inverts or sticks one bit of one
operator, condition, constant or register of the RTL at a time and runs the
bench against each mutant. It requires 26 of 30 mutants drawn over all modules
and 14 of 20 drawn in control logic to be caught. In the check of the sign-off
command (``--only lock,design,bench,coverage,mutants``) on the RTL and bench of
e4fab1e, the bench caught 29 of 30 and 18 of 20. One mutant of the whole
design and three of control logic had been proved equivalent and were
replaced. The survivors were ``exchange_engine``'s ``login_valid``,
``loop_init``'s ``buffer_write`` and ``rx_buffer_control``'s ``bank_write``,
all in the table below. The same check found 99.5% of the lines (1,460 of
1,467) and 98.8% of the branches (752 of 761) covered. The table lists every
mutant that has survived a run of the check, and every one-line fault found
to pass the CI bench otherwise, with the test that now catches it or the
reason that none can.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Place
     - Mutant
     - Caught by
   * - ``exchange_engine``, ``login_valid``
     - the flag's hold value stuck at 0, so the flag is 1 only in the cycle
       after the login entry has been read
     - Not caught, and no test at the ports can catch it. The flag is read
       only in CALCULATE. A transmit with a valid exchange entry enters
       CALCULATE from LOGIN_WAIT, in the very cycle after the load, and a
       transmit with an invalid entry reads the flag only under ``known`` at
       0, so ``ok`` and the store come out the same. Receive and window
       operations never use it. The check sets it aside by its rule and
       draws another.
   * - ``async_fifo``, read level
     - read-enable term of the read side's level stuck, so the level is not
       lowered for the word just read
     - ``+test=repeat_slow`` and ``+test=repeat_fast``, ``pcs_clk`` stopped
       inside repeated frames. When the last word is read in the first of two
       adjacent slots, the read side reads the empty entry and goes on
       reading stale ones, and words that were never received leave on
       ``ser_data`` in place of the IDLEs for the empty buffer. The mutant
       fails ``repeat_slow`` and hangs ``repeat_fast``.
   * - ``credit_control``, ``transmit_credit``
     - bit 3 stuck at 0 on decrement
     - ``+test=credit``, twelve receive buffers at the partner. A SOF sent
       with a credit of 9 or more takes 9 instead of 1, so only 6 of the 10
       frames go on the 12 R_RDYs, and the engine holds a ready frame while
       the shadow credit is above 0.
   * - ``loop_init``, ``lowest_offset``
     - one bit of one multiplexer of the lowest-clear-bit search in LISA
       stuck at 1
     - ``+test=init``, soft claims with every lower bit taken. The stuck bit
       moves a lowest clear bit at offset 7, or at offsets 16 to 23, up by 8
       in its word, so the engine claims the wrong bit in LISA at bits 7, 16,
       23, 39, 48, 55, 71, 80, 103 and 112.
   * - ``loop_init``, ``buffer_write``
     - frame term stuck at 1, so the word on the bus in every cycle can be
       stored
     - Not caught, and no test at the ports can catch it. Without the term
       the buffer is still written only at the entry after the last data word
       stored, which the next data word of the frame overwrites. The stray
       value is the word on the bus in the cycles before that word, the
       elasticity buffer's IDLE between slots. The entry left after a good
       frame lies beyond its payload, which is all that is forwarded, and a
       LIRP or LILP leaves none, because its count ends past the 33 entries.
       A frame cut short is never forwarded, and the SOF of the next frame
       resets the count before anything is read from the buffer. Counted in
       steps from the EOF, a forward starts at step 1 and reads payload entry
       p at step 6 + p, two steps before it sends it. A frame that follows g
       fill words after the EOF brings its word for entry p at step g + 8 + p,
       so the stray write comes at least g + 1 steps after the read, whatever
       the gap.
       With init frames back to back in ``+test=init`` the mutant passed all
       twelve runs. A probe bound into ``loop_init`` outside the bench showed
       two fill words at ``loop_init`` in all 12 gaps of that phase, and every
       stray write 5 core cycles or more after the forward had read the
       entry. This argument and the probe have not been repeated on the
       current ``loop_init``, to which the patch no longer applies. The
       mutant survives the mutants check there as well.
   * - ``loop_port``, ``rx_arb_own``
     - ``rx_word`` stuck at 1 in the own-ARB decode, so a word kind of ARB
       counts in a cycle with no received word
     - Not caught in the mutants check of run release_8. No test has been
       written for it yet, and whether a test at the ports can catch it has
       not been worked out.
   * - ``ordered_set_decoder``, EOF of the SOF code byte
     - the EOFn comparison under byte 2 of B5 inverted, so BCB5D5D5 is not an
       EOF and every other ordered set with that byte but the two SOFs is one
     - ``+test=errors``, good frames ending in BCB5D5D5 and BCB57575, and
       BCB55555 between frames. The mutant ends the first frame on an
       unknown ordered set, so it is bad and gives no notice
       (COUNT_BAD_FRAMES 10 against 9), and it takes BCB55555 for an EOF, so
       COUNT_UNKNOWN goes up by 7 instead of 8. Found outside the mutants
       check, where the bench sent neither word.
   * - ``rx_framer``, ``frame_bad``
     - bad-length-or-CRC term at the EOF stuck at 0
     - ``+test=errors``, bad frames judged at their EOF. The mutant keeps each
       frame open past its EOF, takes the data words after it into the frame
       and gives a notice for both frames, which have none.
   * - ``rx_read``, ``collision``
     - buffer comparison stuck at 1, so a read is held for a write of the
       same address in any buffer
     - ``+test=workload``, reads while a buffer is written. A read of the
       next buffer at the beat being written takes 5 cycles instead of 4.
   * - ``rx_buffer_control``, ``bank_write``
     - ``write_low`` stuck at 0
     - Not caught. The mutant changed none of the read latencies of the
       reads while a buffer is written, and all twelve runs pass with it,
       the good frames of 31 and 1 payload words in ``+test=errors``
       included. A read that meets a write returns the buffer's contents as
       they are, and the kit's SRAM model gives the old or the new word for
       it, so the data shows nothing either. The collision rule is asserted
       in ``sram_256x32``, and the mutants check runs without assertions.
   * - ``tx_word_select``, ``lip_address``
     - LIP term inverted, so the register keeps the bytes of the last word
       that is not a LIP
     - ``+test=repeat_fast`` and ``+test=repeat_slow``, ``pcs_clk`` stopped in
       the LIP run. The copies that the engine inserts go out as LIP(B5,B5),
       the bytes of an IDLE, in a run of LIP(F8,75).

Each mutant can be repeated by hand from its patch in ``tests/cases``
(``mutant_login_valid.patch``, ``mutant_read_level.patch``,
``mutant_transmit_credit.patch``, ``mutant_lowest_offset.patch``,
``mutant_buffer_write.patch``, ``mutant_frame_bad.patch``,
``mutant_read_collision.patch``, ``mutant_bank_write.patch``,
``mutant_lip_address.patch`` and ``mutant_eof_disparity.patch``). Apply it with ``patch -p1`` to a copy of
``rtl/`` under ``build/``, and build the bench on the copy with the sign-off
command's Verilator options and ``--no-assert``, which leaves out the RTL's
assertions as the mutants check does. On such copies of the RTL the six
caught mutants failed the runs named above, in the checks named there, and
every other run passed. The ``login_valid`` and ``bank_write`` mutants passed
all twelve runs, and ``mutant_buffer_write.patch`` does not apply. The real
RTL passed all twelve. ``mutant_eof_disparity.patch`` was run only with
``+test=errors`` at ``+seed=1``, in a build like that of ``make bench-long``
with ``--no-assert``. It failed 41 checks, the first of them the notice of the
frame that ends in BCB5D5D5, and the real RTL passed the same run.

The closing check and the fairness stop were each seen to fail once on a bad
variant of the RTL, also kept in ``tests/cases``. With
``cls_answered.patch`` the engine answers a CLS that it receives in
XMITTED_CLOSE, and nine of the twelve runs fail with "DUT sent a CLS outside
a circuit that it had not received", ``+test=credit`` at its first close. With
``inserted_idle_fairness.patch`` an inserted IDLE opens the fairness window,
and ``+test=arbitration`` fails on "DUT arbitrated before an IDLE came by since
its last circuit (fairness)" right after the stop and on the order of the
circuits.

The stalled LIP run of ``+test=repeat_fast`` was seen to fail on the RTL of
1f60beb, whose elasticity buffer deletes no LIP, in a build like that of
``make bench-long`` at ``+seed=1``. The buffer overflowed in the runs of two
LIPs, and the run ended with 4 failed checks, among them::

  CHECK FAIL repeat: LIP(f7,f7) on ser where pcs had LIP(f8,75) LIP(f7,f7) LIP(f7,f7) LIP(f8,75) LIP(f8,75) LIP(f7,f7)
  CHECK FAIL stalled LIP run: no elastic error: register 01c reads 00000010, expected 00000000 (mask 00000010)

Two bad variants of the LIP deletion are kept in ``tests/cases``.
``lip_copy_one.patch`` deletes copies from the second LIP of a run, and
``lip_copy_bytes.patch`` takes a LIP of any bytes for a copy of the LIP before
it. Each failed ``+test=repeat_fast`` at seeds 1 to 6 in the runs of two LIPs,
with "repeat: LIP(f8,75) on ser where pcs had" or the same line for
LIP(f7,f7), and the real RTL passed the same six runs.

The restart checks and the long loops were seen to fail on two patches of
``loop_init``, each run with ``+test=init`` at ``+seed=1`` in a Verilator build
outside the sign-off command. ``loop_init_expiry.patch`` turns it into the
``loop_init`` of 2031f45, in which the LIP count empties 192 word times after
the last LIP sent, a starting run ends 192 word times after the LIP phase and
the LIP phase does not wait for the starting run. The run ends with 99 failed
checks. The LIP phase check fails first, in the restart chain on
``RULE_EARLIER`` ports ("DUT ended its LIP phase while the run that started
the initialization was still arriving"), and alone behind 347 words of cable
the engine starts again on its own returning LIPs without finishing::

  CHECK FAIL alone, 347 words of cable, CONTROL.enable: loop not up within 400 us (DUT PHASE_INIT, 142 restarts)
  CHECK FAIL alone, 347 words of cable, CONTROL.enable: DUT started again 59 times on its own words

``loop_init_longest_wait.patch`` turns it into the ``loop_init`` of ff8845b,
whose return wait is the longest LIP phase since the core reset and 192 word
times. The run ends with 8 failed checks. The bench's bounds on the count fail
where the engine's shorter wait empties it early, and the mirror case of the
two ports from a core reset fails::

  CHECK FAIL DUT as master sent LIPA before the previous frame returned
  CHECK FAIL two plan ports from a core reset, 285 and 490 words of cable, DUT started 240 words after Q: DUT started again 2 times

The other runs have not been run with these patches.


Options for debugging
=====================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Plusarg
     - Effect
   * - ``+seed=N``
     - seeds ``$urandom`` (payloads, host gaps, reset timing)
   * - ``+frames=N``
     - frame count of ``workload``, ``open_slow`` and the repeat runs
   * - ``+ppm=N``
     - receive clock offset in ppm, positive for a faster ``pcs_clk``
   * - ``+trace_from_ns=T +trace_to_ns=T``
     - prints every word on ``pcs_data`` and ``ser_data`` in that window
   * - ``+watchdog_us=T``
     - watchdog time (default 3,000 us, 10,000 us in ``+test=init`` and
       150,000 us in ``+test=init_long``)

Each kind of failure is printed three times and then only counted. The count
of the rest is printed before the verdict.


What the bench leaves out
=========================

- The fixed delay of the repeat path is not checked, only the order and
  content of the words.
- An IDLE between frames is accepted as an insertion at any level, so an
  insertion made above the threshold is caught only once the level shadow
  passes 28.
- The lowest free buffer first is checked only in the directed case of
  ``+test=credit``.
- COUNT_TX_FRAMES is accepted either with or without the init frames the
  engine sent, because the interface does not say which.
- Reserved bits of the read-write registers are expected to read 0.
- The bench sees LIPs at the ports, some words away from where the engine
  counts them, so a restart is required only after 16 LIPs of one run at
  the upper bound of 0. A restart within those 16 LIPs, or after a run of
  LIPs broken by fewer than four fill words, is accepted but not required.
- The bench's bounds on the engine's LIP count have no starting run of their
  own. The upper bound takes nothing off in the first run after any start,
  and the lower bound takes nothing off only after a start by LIP. A restart
  that the plan requires on fewer than 16 LIPs, such as the 12 LIPs of an
  FC-AL port that passes a restart on, is checked only by the loops of
  ``+test=init`` that must finish.
- The longer LIP phase for a starting run is checked only after a start by
  LIP and after a restart on a run in which two LIPs found the upper bound
  at 0. After a CONTROL write the ports cannot show whether a run arrived at
  the start with the count at 0, so the LIP phase is not checked then.
- While a write that clears CONTROL.enable waits for its acknowledgement, a
  LIP restart is not checked.
- No run reaches the stop of the LIP count at 1,048,575, since that many LIPs
  take 19.7 ms.
- When a CONTROL write is acknowledged after the LIP phase that was running
  has ended on ``ser_data``, a LIP restart in the next init frame cannot be
  told from the write's own LIP phase, and it is taken as the write's.
- A received init frame whose SOF came in the last 24 words before the end of
  the engine's LIP phase on ``ser_data`` may or may not be forwarded, since
  the phase ends inside ``loop_init`` some words earlier.
- The rule that a repeated frame follows the engine's own EOF by at least two
  fill words is not checked.
- Whether the engine had committed to a frame when a LIP arrived cannot be
  seen at the ports, so the bench accepts the frame either ahead of the LIP
  or after the initialization. In ``+test=arbitration`` 7 of the 9 LIPs found
  a committed frame.
- The reads of a buffer being written cannot show which of them met a write.
  The run counts the reads that took 4, 5 and 6 or more cycles.
- The rule by which the engine starts to repeat after a frame of its own is
  checked only at the ports, where no frame may leave without its SOF.
- A command accepted while the engine holds the AL_PA that its login names
  is expected not to be sent, even if an initialization gives the engine
  another AL_PA before the command reaches the head. No run does this.
- The collision rule on the ten macros is asserted in ``sram_256x32``, not
  in the bench.
- A partner gives at most 12 R_RDYs at an open. The interface states no
  largest partner credit, and the engine's count holds 15.
- The CLS crossing and the IDLEs inserted while the fairness window is closed
  are each forced at one timing only.
- The bad frames judged at their EOF test the EOF rule only if the
  elasticity buffer inserts no IDLE behind the EOF, which the ports do not
  show. The mutant of that rule failed the phase, but the phase cannot tell
  by itself whether it still meets that case.
- In long runs of fill words the repeat checker may take a repeated fill word
  for an insertion and later for a deletion, so its counts of insertions and
  deletions, and the level it prints, are only approximate there.
- Inside a run of LIP copies the repeat checker cannot tell which copy was
  deleted, nor a deletion from one that an inserted copy made up for. It
  fails a run only where fewer LIPs leave than the rule allows, such as a run
  of two that loses one, and it does not check the level at which a copy was
  deleted.
- Each LIP that the elasticity buffer deletes leaves the engine's LIP count
  one higher than the bench's bounds, which follow the LIPs on ``pcs_data``
  (*fcal_port design review*, row AA7). No run checks that effect.


Gate-level checks of the layout
===============================

Two short simulations of the final netlist stand beside the bench, because the
scan chains exist only in the layout and the sign-off command does not trace
them. Both run the netlist that the flow writes (``6_final.v``) in Icarus
Verilog 12 with the kit's cell models and the SRAM model, read in place.
Icarus 13 stops at the SRAM model, which reads its memory before declaring
it. ``ICARUS_BIN`` names another Icarus folder.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Command
     - What it checks
     - Bad case that must fail
   * - ``make scan-shift``
     - Traces the eight chains in the database, from ``scan_in`` through each
       flop's SCD to ``scan_out``, and checks that each flop's clock comes
       from its chain's port. Then shifts a 31-bit pseudo-random pattern
       through every chain at 20 MHz with ``test_mode`` and ``scan_en`` high
       and the resets inactive, for twice the longest chain, and compares
       every flop and ``scan_out`` with a shift-register model in the traced
       order, as set out below.
     - ``tests/cases/scan_swap.tcl`` swaps two flops of chain 3 in a copy of
       the netlist
   * - ``make four-state``
     - Starts every flop at X, holds all three resets for 190 ns with the
       clocks at their functional periods and every input idle, and checks
       that no control output (``ser_valid``, ``ser_k``,
       ``rxp_notice_valid``, ``rxp_req_ready``, ``rxp_data_valid``,
       ``rxp_data_last``, ``txp_cmd_ready``, ``txp_data_ready``,
       ``txp_done_valid``, ``reg_ack``, ``reg_irq``) is X or Z from the
       release to 400 core cycles after it. Data outputs that stay X are
       listed, not failed.
     - ``tests/cases/four_state_no_core_reset.args`` never asserts the core
       reset

Each chain's model starts with unknown content, and a flop or ``scan_out`` is
compared after a shift whenever the model holds a pattern bit there. Every flop
is therefore compared after every shift from the one that brings it its first
pattern bit, and ``scan_out`` after every shift from the chain's length on. The
run lasts twice the longest chain, so the pattern leaves ``scan_out`` whole on
every chain. The script's last line states this rule and the least number of
``scan_out`` comparisons a chain had, and the script fails a chain whose count
falls short. On the flow's final netlist, whose chains have the lengths of
route_2 (1,424 flops on five core chains, 1,423 on the sixth, 648 and 85), the
run shifted 2,848 times and compared ``scan_out`` on 1,425 or 1,426 shifts of
the core chains and on 2,201 and 2,764 shifts of the ``pcs_clk`` and
``reg_clk`` chains. It passed in 196 s of simulation, about 3.6 minutes in
all. The swapped-flop case failed on chain 3, at flops 100 and 900, in 246 s
of simulation.

The four-state case of a reset that is held and never released passes,
because the held reset keeps the outputs known, so the bad case is a reset that
never comes.
