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

Each port model has its own port name, hard AL_PA and previous AL_PA, and it
follows the same rules as the engine:

- loop initialization, as master or by forwarding, with the claims in LIPA,
  LIHA and LISA and its entry in LIRP,
- arbitration with or without the access fairness window,
- OPEN and OPENED, with R_RDYs for its own free receive buffers and frames
  sent only while it holds credit,
- closing, the responder never first.

A test can hold a model's R_RDYs, give them one at a time, send a frame
without credit, open with a replicate OPN, or mark a model port as inactive,
which makes it a plain repeater. Error injection sits in the last port before
the engine. A frame can carry a CRC error, a code violation, a word with
``pcs_sync`` low, an ordered set inside it, a short or long length or a
foreign D_ID. Words can also be injected between frames.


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
test can hold releases to keep the buffers full.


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
       exchange or login entry send nothing and complete with status 1.
   * - Completions
     - One per command in command order, and status 0 only after the EOF has
       been taken on ``ser_data``.
   * - Received frames
     - The bench classifies each frame entering on ``pcs_data`` in a circuit
       as good or bad. Each good frame gives the next notice, with the status
       and entry update of the reference model. A notice never names a buffer
       that still holds an unreleased frame, and every beat read matches.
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
       word received or an IDLE inserted between frames. While the engine
       arbitrates, ARB(own) may stand in place of an IDLE, an inserted IDLE
       included, or of a lower-priority ARB. Only fill words between frames
       may be dropped. The checker starts at a marker word, and its shadow of
       the elasticity level (words received and not yet sent) must stay
       within 28. The level is judged only when a word that is never deleted
       is at the front of the checker's queue, because inside a run of fill
       words the checker cannot tell a deleted fill word from a repeated one.
   * - Arbitration
     - ARB(own) only with a command whose payload is complete, and with
       fairness on only after an IDLE has come by since the engine's last
       circuit as opener. A higher-priority ARB is always repeated. ARB(own)
       is not sent in a circuit. The one exception is an OPN for the engine
       that arrives on ``pcs_data`` while it arbitrates. The words already in
       the elasticity buffer and repeat path may then still leave as
       ARB(own), for as many slots as those can hold (28).
   * - Loop initialization
     - Every init frame the engine forwards or originates equals the
       received frame after the engine's own update. The engine forwards
       lower port names only. As master it sends each frame after the
       previous one returned. STATUS, ALPA_MAP and LOOP_MAP match at the end.
   * - Counters and interrupts
     - COUNT_RX_FRAMES, COUNT_BAD_FRAMES and COUNT_TX_FRAMES match the
       bench's counts, and IRQ_STATUS holds every bit that an event set and no
       bit that none could set.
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

Run times are the wall times that Verilator reports for each run in the bench
check of the sign-off command on the RTL. All twelve pass there and take about
15 s together.

.. list-table::
   :header-rows: 1
   :widths: 24 60 8

   * - Run (plusargs)
     - What it checks
     - Time (s)
   * - ``+test=workload``
     - Two-port loop, 15 frames out and 12 in with 2,048-byte payloads in one
       circuit, host at the stated response. Prints the three figures.
     - 0.7
   * - ``+test=init``
     - A three-port loop with a hard port at 08, in which the engine, with
       a soft AL_PA, becomes master by port name and takes 01 in LISA.
       CONTROL.init with the previous AL_PA claimed in LIPA. LIP from another
       port that becomes master and fills with ARB(F0), with the engine's
       hard AL_PA claimed in LIHA and the master's ARB(F0) fill words
       repeated by the engine as a non-master. A full loop that leaves the
       engine not participating while a command waits, and the command sent
       after the next initialization. A two-port loop. A soft claim with
       AL_PA 00 free, which must take 01. CONTROL.enable cleared.
     - 0.7
   * - ``+test=arbitration``
     - A higher-priority port winning while the engine arbitrates,
       hand-over between destinations with fairness on, the same with
       fairness off, an OPN for the engine while it arbitrates.
     - 0.3
   * - ``+test=credit``
     - A login entry with every reserved bit set and no R_RDY for 300 word
       times, zero-credit waits with one partner buffer, two R_RDYs 0 to 12
       word times apart around the engine's SOF, buffers full with a frame
       without credit, a new circuit with all buffers held, one R_RDY per
       released buffer and the lowest free buffer first, replicate OPN.
     - 0.5
   * - ``+test=exchange``
     - 64 exchanges interleaved, each a command out and two data frames
       back, so a cache of 16 to 48 entries evicts. RX_ID learning, each notice
       status bit, OX_ID above 127 and an invalid entry, commands on an
       invalid exchange and an invalid login, every entry read back.
     - 0.6
   * - ``+test=errors``
     - CRC error, code violation, ``pcs_sync`` low, an ordered set inside,
       5 and 520 data words and a foreign D_ID, each between good frames.
       Unknown ordered sets and code violations outside frames against
       COUNT_UNKNOWN. ``pcs_clk`` stopped inside a frame (elastic error).
       A CRC error in the last frame of a circuit, counted once the circuit
       has closed. IRQ_STATUS write-one-to-clear.
     - 0.2
   * - ``+test=repeat_fast``
     - Receive clock 200 ppm fast. 24 frames between two other ports through
       the engine while it does not participate, then again while it
       participates, with unknown ordered sets and MRK between frames. Fill
       words must be deleted.
     - 1.4
   * - ``+test=repeat_slow``
     - As ``repeat_fast`` with the receive clock 200 ppm slow. IDLEs must be
       inserted.
     - 1.7
   * - ``+test=open_slow``
     - As ``workload`` in an open circuit with back-to-back frames both
       ways, 80 frames in and 83 out, and the receive clock 200 ppm slow. No
       frame may be bad and no elastic error may be set.
     - 4.1
   * - ``+test=tables``
     - A register write of an entry swept across a command's fetch and
       across a received frame's update, a 64-bit read with an update between
       its two requests, reads and writes of dirty entries while the cache
       evicts them, a login entry rewritten while commands resolve it.
     - 1.1
   * - ``+test=resets``
     - Random inputs and random reset timing from the start, each reset in
       each of 14 ``reg_clk`` cycles of a register write, then each reset
       alone and all together in mid-traffic at 190 ns, with a register read,
       a command and a buffer read in the first cycle after each reset ends.
     - 1.6
   * - ``+test=registers``
     - Reset values of every register, read-write patterns and reserved
       bits, writes to read-only registers, unused addresses, byte address
       bits, all 256 table entries through both windows, a high-word write
       after a low-word write of another entry, a high-word read after a
       low-word read of the neighbouring entry in both windows, every
       interrupt cause with IRQ_ENABLE and ``reg_irq``, register accesses at
       line rate.
     - 2.1


Figures
=======

The workload run prints three figures for the locked goals. The values below
come from ``+test=workload`` on the RTL.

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
     - 4
     - 5


Open misses
===========

No check fails on the RTL. All twelve runs end with ``BENCH PASS`` in the bench
check of the sign-off command.


Mutants
=======

The mutants check of the sign-off command inverts or sticks one bit of one
operator, condition, constant or register of the RTL at a time and runs the
bench against each mutant. It requires 26 of 30 mutants drawn over all modules
and 14 of 20 drawn in control logic to be caught. In its last run the bench
caught 26 of 30 and 18 of 20, after four drawn mutants had been proved
equivalent and replaced. The survivors below are open. Each needs a better
test, and the design is not changed to remove it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Place
     - Mutant
     - Test needed
   * - ``exchange_engine``, ``login_valid``
     - load from the login entry held, so the flag keeps its last value
     - a command to an invalid login right after one to a valid login
   * - ``async_fifo``, read level
     - read-enable term of the read side's level stuck, so the level is not
       lowered for the word just read
     - a case in which the read side's level one word high changes an
       insertion or the level at which a word is read
   * - ``credit_control``, ``transmit_credit``
     - bit 3 stuck at 0 on decrement
     - a transmit credit of 9 or more, which never occurs in the runs
   * - ``loop_init``, ``lowest_offset``
     - one bit of one multiplexer of the lowest-clear-bit search in LISA
       stuck at 1
     - soft claims whose lowest clear bit falls at more offsets of a bitmap
       word
   * - ``loop_init``, ``buffer_write``
     - frame term stuck at 1, so words other than an init frame's data words
       can be stored
     - a case in which such a word would change a stored init frame that is
       then forwarded
   * - ``rx_framer``, ``frame_bad``
     - bad-length-or-CRC term at the EOF stuck at 0
     - a frame that only this term marks bad. A CRC error in the last frame
       of a circuit does not catch it, because the fill word after the EOF
       marks the frame bad one word later with the same outcome at the
       ports, so the mutant may change nothing that the ports show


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
     - watchdog time (default 3,000 us)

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
- IRQ_STATUS bit 2 is never required to be clear, since every initialization
  receives LIP.
- The collision rule on the ten macros is asserted in ``sram_256x32``, not
  in the bench.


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
       and the resets inactive, and compares every flop after every shift
       with a shift-register model in the traced order, and ``scan_out`` too.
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

The shift runs the longest chain's length plus 200 cycles, so the pattern
leaves ``scan_out`` of the six core chains only for the last 200 shifts,
while every flop is compared on every shift. The four-state case of a reset
that is held and never released passes, because the held reset keeps the
outputs known, so the bad case is a reset that never comes.
