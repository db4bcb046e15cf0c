==============
fcal_port plan
==============

fcal_port is the 2GFC arbitrated-loop initiator port engine of a dual-port host
bus adapter. It sits between the port's SerDes and PCS and the chip's host DMA
engine, and it is built on sky130hd at a 79.6875 MHz core clock with ten
sky130_sram_1kbyte_1rw1r_32x256_8 macros. The block is hardened flat as one
level, ``fcal_port``, and the chip instantiates it twice.

This plan is the specification of the block, with its floorplan and clocking.
The ports, the registers, the word and frame formats and the outcomes that the
host sees where requests meet are given in *fcal_port interface*. Section names
in italics refer to that document.


Units
=====

Every unit is a set of hand-written modules, one module per file. Kit cells and
macros are named only inside the wrappers.

.. list-table::
   :header-rows: 1
   :widths: 18 32 14 36

   * - Unit
     - Modules
     - Domain
     - Function
   * - Receive word interface
     - ``rx_word``, ``elastic_buffer``, ``async_fifo``, ``ordered_set_decoder``
     - pcs_clk, then core_clk
     - Registers the PCS words, crosses them to core_clk through the
       elasticity buffer and classifies each word.
   * - Loop port state machine
     - ``loop_port``, ``loop_init``, ``credit_control``
     - core_clk
     - Loop port states, loop initialization, arbitration within the access
       fairness window, OPN and CLS, repeat mode, BB_Credit in both
       directions and the send, wait or close decision.
   * - Receive framer
     - ``rx_framer``, ``rx_crc``, ``rx_buffer_control``, ``rx_read``
     - core_clk
     - Frame delineation, CRC-32 check, headers of the three credit buffers
       in flops, payload writes, buffer ownership, host reads.
   * - Transmit framer
     - ``tx_framer``, ``tx_crc``, ``tx_buffer_control``, ``tx_word_select``
     - core_clk
     - Host payload writes, frame build, CRC-32, and the choice in each word
       slot between frame words, R_RDY, primitives, repeated words and fill
       words.
   * - Exchange engine
     - ``exchange_engine``, ``exchange_cache``, ``table_access``
     - core_clk
     - OX_ID and RX_ID match in the active-exchange cache, fetch and
       write-back, sequence count and relative offset updates, login reads,
       register access to the tables, and the only path to both tables.
   * - Register port
     - ``reg_port``, ``reg_file``
     - reg_clk, core_clk
     - Request/acknowledge crossing, configuration and status, table
       windows, interrupt.
   * - Wrappers
     - ``sram_256x32``, ``clock_gate``, ``sync_bit``, ``reset_sync``
     - any
     - The only modules that instantiate macros, clock gates and
       synchronizer flops.

A slot is a core_clk cycle in which ``ser_ready`` is high. The transmit framer
hands out one word per slot, and the elasticity buffer's read side takes one
word per slot.


Data flow and line rate
=======================

The receive path runs east to west. Words from the PCS enter the elasticity
buffer on the east edge, pass the decoder and the receive framer, are written
into a credit buffer, and are read by the host on the west edge. The transmit
path runs west to east. The host writes payload into the transmit frame buffer,
and the transmit framer builds the frame and hands it to the SerDes on the east
edge. The loop port state machine sits on the east side beside both framers,
and the exchange engine sits in the middle.

A full frame is 521 words (SOF, six header words, 512 payload words, CRC and
EOF). With the minimum of six ordered sets between frames it takes 527
transmission words, which is the line rate in both directions. The core clock
runs at 1.5 times the word rate, which gives a frame 790 core cycles in each
direction. Every unit handles a word in one core cycle, which leaves a third of
the cycles of each path spare.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Instances
     - Contents
     - Port 0 (write)
     - Port 1 (read)
   * - ``rx_buffer0_bank0``, ``rx_buffer0_bank1``, and the same for buffers 1
       and 2
     - three receive credit buffers, 512 words each
     - receive framer
     - host reads
   * - ``tx_buffer_bank0``, ``tx_buffer_bank1``
     - transmit frame buffer, a 512-word ring
     - host writes
     - transmit framer
   * - ``exchange_table``
     - 128 exchange entries of 64 bits
     - write-back, register writes
     - fetches, register reads
   * - ``login_context``
     - 128 login entries of 64 bits
     - register writes
     - transmit resolves, register reads

Every macro is written only on port 0 and read only on port 1, the tables
included. Port 1's data pins (dout1) sit on the macro edge that faces the
logic, while dout0, din0, clk0 and most address pins sit on the outer edge.
Word w of a 512-word buffer is held in bank (w mod 2) at address (w div 2), so
one 64-bit beat is read, or written by the host, in both banks at one address
in one cycle. The receive framer holds the bank-0 word of a beat in a register
and writes both words at one edge, when the bank-1 word arrives. A final
bank-0 word, of an odd word count, is written when the next word arrives. Each
address is therefore written once per beat. Table word 2e holds the low word of
entry e and word 2e+1 its high word.

A 1rw1r macro returns undefined data when port 1 reads the address that port 0
writes in the same cycle. For the receive buffers, buffer ownership keeps the
two apart, and a host read that would meet the framer's write of the same
address in the same cycle is held for one cycle, whatever the host requests.
A read meets at most one such write, and the hold keeps it within the bounds of
*Read requests and data*. For the transmit ring, the ring pointers keep them apart. ``table_access``
never issues a read and a write in the same cycle. The ``sram_256x32`` wrapper
asserts this collision rule on all ten macros.

The macro's read data appears after the falling edge that follows the sampling
edge and holds until the next read. It is captured at the next rising edge by a
register placed beside the macro's dout1 pins.


Receive word interface and elasticity buffer
============================================

``rx_word`` registers ``pcs_data``, ``pcs_k`` and ``pcs_sync`` on pcs_clk. A
word received with ``pcs_sync`` low keeps its data and is given all four K
flags (k = 1111, ``K_CODE_VIOLATION``), the form in which every code violation
is carried inside the block.

The elasticity buffer holds 16 entries of 36 bits (data and K flags). It is
written on pcs_clk and read on core_clk, and its Gray-coded pointers cross
through two-flop synchronizers. The read side takes one word in each slot, in
repeat mode and in a circuit alike. Both sides, and the decoder, treat the
stream as inside a frame from a SOF up to the next ordered set of any other
kind, and as between frames otherwise, after reset included. An ARBx counts as
a fill word only when its bytes 1 and 0 are equal.

Deletion
   The write side writes every pcs_clk word, except that it deletes two kinds
   of word received between frames:

   * a fill word (IDLE or ARBx), when its view of the level is 10 or more and
     two fill words of the same gap have been written,
   * a LIP that is an exact copy of the word received just before it, when its
     view of the level is 14 or more and two LIPs of its run have been
     written.

   A run of LIPs is a LIP and the exact copies of it that follow it directly.
   Every gap therefore keeps two fill words, and every run of LIPs keeps two
   LIPs, the number on which Loop initialization, step 1, restarts. A deleted
   LIP only shortens its run and puts no other word inside it. R_RDY, SOF, EOF,
   data words, the first two LIPs of a run and the other primitive sequences
   are never deleted.

Insertion
   When the read side's view of the level is 6 or less and the stream is
   between frames (the last word read was not inside a frame), it does not read
   in that slot. It hands the decoder an IDLE, marked inserted. In an open
   circuit with back-to-back frames both ways, this insertion alone keeps the
   level, and the transmitter is not needed for it. An inserted word never
   counts as a received IDLE for the access fairness window. In repeat mode an
   inserted IDLE takes the substitutions of a received one, so while the
   engine arbitrates it is sent as ARB(A) (see Repeat substitutions). An
   inserted word that follows a LIP is sent as a copy of that LIP instead, as
   given in Disable.

Errors
   The read side never reads an empty buffer. At level 0 it inserts an IDLE
   as above. Inside a frame it gives that word the code-violation flags, so
   that the frame is bad, and sets IRQ_STATUS bit 4 (elastic error). A write
   into a full buffer is dropped and sets bit 4 as well, through a flag held
   for two pcs_clk cycles so that core_clk always samples it. Each side passes
   an alive flag to the other, and a side in reset looks full to the writer and
   empty to the reader. While the write side is in reset, the read side inserts
   IDLEs without an elastic error. While pcs_clk is within 200 ppm of the word
   rate, neither error occurs on the words that ports following this plan
   send, long runs of LIPs included, except for frames with only two fill
   words between them (see Margin).

Why the thresholds differ
   Each side sees the other side's pointer late, and each registers its view
   of the level, which adds one period. The read pointer reaches the write
   side after 2 to 3 pcs_clk periods (37.6 to 56.5 ns), and the read side
   takes 2 to 3 words in that time, one more with the register. The write
   side's view of the level is therefore up to 4 words above the true level.
   The write pointer reaches the read side after 2 to 3 core_clk periods
   (25.1 to 37.6 ns), 3 to 4 with the register, which is 2 to 2.7 word times,
   and the read side's view is up to 3 words below it. A write-side view of 10
   and a read-side view of 6 both mean a true level of about 8, half of the
   buffer. Between frames the level is held at about 6 to 10 true entries, and
   at a true level of 6 to 9 both sides can act in the same stretch of words,
   which does no harm to fill words.

   A LIP deleted while the read side inserts an IDLE in its place would be
   lost to the LIP count of Loop initialization, which counts no inserted
   word. A LIP copy is therefore deleted only from a write-side view of 14, a
   true level of 10 or more, where the read side's view is at least 7 and it
   never inserts.

Margin
   Nothing is deleted or inserted inside a frame. A receive clock 200 ppm off
   the transmit word rate moves the level by 527 x 200 ppm = 0.105 word per
   527-word frame. Held at 6 to 10, the level has about 6 entries to empty and
   about 6 to full, far more than one frame can use. A slow receive clock is
   corrected by insertion, which needs no fill word in the gap. A fast one is
   corrected by deletion, and because every gap keeps two fill words, only the
   third and later fill words of a gap can be deleted. With at least three fill
   words between received frames the write side can delete one word per frame,
   about ten times the drift, and the buffer neither runs empty nor overflows
   while pcs_clk is within 200 ppm of nominal. With only two fill words between
   frames a fast receive clock is not corrected.

   A run of LIPs holds no fill word, and a stall of Loop initialization can
   send one for longer than a return wait (398,630 word times). At 200 ppm
   fast the receive clock gains one word in 1 / 200 ppm = 5,000 words of the
   run. From the third LIP on, every LIP of the run can be deleted, which is
   5,000 times the drift, so the level rises no further than the LIP delete
   level, a true level of about 10, in a run of any length. A slow receive
   clock is corrected in a run by inserted copies of the LIP (see Disable).

In repeat mode the word sent on ``ser_data`` is the word read from the buffer,
or the inserted word, four slots later, with the substitutions of the loop
port state machine. The first four words sent after core reset are IDLE.


Loop port state machine
=======================

The states are INITIALIZING, MONITORING, ARBITRATING, ARB_WON, OPEN, OPENED,
XMITTED_CLOSE and RCVD_CLOSE, which STATUS reports as 0 to 7 in that order.

After core reset the state is MONITORING with CONTROL.enable at 0 and no AL_PA.
The engine is then not participating and repeats all words, with the one
substitution for code violations given below. What starts a loop
initialization, and what starts it again in INITIALIZING, is given in Loop
initialization. Until initialization completes with an AL_PA, the engine stays
non-participating and repeats.

Repeat substitutions
   In MONITORING and ARBITRATING the engine repeats the received words with the
   substitutions below, A being its own AL_PA. A non-participating engine
   makes only the last one.

   .. list-table::
      :header-rows: 1
      :widths: 50 50

      * - Received word
        - Sent word
      * - OPN(A, x) or OPN(A, A), participating
        - IDLE, and the state becomes OPENED
      * - ARB(A), participating
        - IDLE. In ARBITRATING it is the win, elsewhere it changes no state
      * - IDLE, or ARBz of lower priority (z > A, F0 included), in
          ARBITRATING
        - ARB(A)
      * - code violation
        - IDLE, because k = 1111 cannot be encoded

   CLS, R_RDY, MRK and every other word are repeated unchanged. An OPN(A, x)
   sets partner x. For OPN(A, A) the partner is unknown, and frames may be
   received but none are sent.

Arbitration
   The engine enters ARBITRATING when the head command is ready (resolved, with
   its payload complete, see Transmit path) and the access fairness window
   allows it. With CONTROL.fairness at 1 it may arbitrate only while the window
   is open. The window opens on a received IDLE that was not inserted, closes
   whenever a circuit of either role ends, and is open after reset and after
   each initialization. With CONTROL.fairness at 0 the engine may always
   arbitrate. The head command's destination D becomes the circuit's partner.

   A received ARB(A) enters ARB_WON, which lasts one step, and OPN(D, A) is
   sent in the next step, which enters OPEN. An OPN(A, x) received while
   arbitrating enters OPENED. Arbitration is then abandoned and starts again
   after that circuit closes, once the fairness window allows it.

In a circuit
   In OPEN (opener) and OPENED (responder) the engine originates all the words
   it transmits and repeats nothing. In each slot it sends the first of these
   that applies: a word of the frame being sent, a SOF once six ordered sets
   have been sent since the last EOF, OPN or CLS, an R_RDY under the credit
   rules, and IDLE. It sends only frames of commands whose destination is the
   partner, in OPENED only when the partner is known.

   At each frame boundary the engine decides, in one core cycle and with that
   cycle's credit count, to do one of three things:

   * Send, when the head command is resolved with the partner as its
     destination, its payload is complete, and the transmit credit is above 0,
     counting an R_RDY received in that same cycle.
   * Close, in OPEN only, when no accepted command waits to be sent or the
     head command is resolved for another destination. A command whose frame
     has left and whose completion the host has not yet taken does not keep
     the circuit open. The engine sends CLS and enters XMITTED_CLOSE.
   * Wait in every other case, which is a head command for the partner without
     credit or with its payload still arriving, a head command not yet
     resolved, or a head command whose destination has become the own AL_PA
     and which waits to be dropped (see Transmit path). The engine sends IDLE
     or R_RDY and keeps the circuit.

   In OPENED the engine never sends CLS first. It waits for the opener's CLS.

Closing
   A CLS received in OPEN or OPENED enters RCVD_CLOSE. Frames are still
   received there and no R_RDY is sent. The frame being sent finishes, and the
   engine then sends CLS and enters MONITORING. In XMITTED_CLOSE frames are
   still received, and the engine sends IDLE in every slot. A CLS received in
   XMITTED_CLOSE enters MONITORING and is neither answered nor repeated.

Hand-over
   A circuit that closes because the head command is for another destination
   leaves that command at the head, and the engine arbitrates for it again,
   subject to the fairness window.

LIP
   An initialization that starts in a circuit abandons the circuit with its
   credit and without a CLS. A frame that the engine has committed to or is
   sending still leaves whole before the first LIP, as given in Loop
   initialization. Queued commands stay queued and are sent after
   initialization.

Disable
   Clearing CONTROL.enable takes effect at the next frame boundary. A frame
   being sent finishes, a frame that the transmit framer has committed to is
   sent first, and an init frame being sent is sent whole as given in Loop
   initialization. In a circuit an R_RDY already owed may or may not
   be sent after the last frame, before the engine repeats. The circuit is
   then abandoned without a CLS, STATUS.loop_up, participating and loop
   master are cleared, and the engine repeats every word. Queued commands stay
   queued. A change of CONTROL.enable to 1 while a disable still waits for an
   EOF cancels the disable, and initialization starts as for an enable, with
   its LIP phase after that EOF.

   Whenever the engine begins to repeat, it repeats a received frame only from
   its SOF. When repeating begins inside a received frame, because its SOF
   arrived while the engine was initializing, in a circuit or sending a frame
   of its own, every data word and the EOF of that frame are sent as IDLE,
   and repeating resumes with the first word after it. If another ordered set
   ends that frame early, the ordered set is repeated and repeating resumes
   there. A received SOF that would follow the engine's own EOF, of a command
   frame or an init frame, with fewer than two ordered sets between them is
   not repeated either, and its frame is sent as IDLE up to its EOF. A
   repeated frame therefore never follows the engine's own EOF with fewer
   than the two fill words that FC-AL allows a repeating port.

   While repeating, a fill word that the transmitter inserts because the
   elasticity buffer is below half (see Insertion) is an exact copy of the LIP
   before it when the last word read was a LIP. Every other inserted word is
   IDLE, or ARB(A) while arbitrating. A repeating engine therefore never
   splits a run of LIPs.


Loop initialization
===================

Initialization is a simplified FC-AL sequence. The init frames, their payloads
and the AL_PA bitmap are laid out in *Loop initialization frames*. Init frames
are received into a 33-word flop buffer in ``loop_init``, changed there and sent
again with a new CRC (store and forward). They do not use a credit buffer.

An initialization starts when CONTROL.enable changes from 0 to 1 and, while
the engine is enabled, on a write of 1 to CONTROL.init and on a LIP received in
any state but INITIALIZING, which sets IRQ_STATUS bit 2. A write of 1 to
enable while it is already 1 starts none, and a write of 1 to CONTROL.init
while disabled is ignored. Step 1 gives what starts it again in INITIALIZING.

1. Every port in INITIALIZING sends LIP(F7,F7), at least 12 of them, and goes
   on until it receives LIP, which shows that the loop is closed. The LIP that
   started its initialization counts as received. Where a starting run (below)
   is arriving, the port goes on until that run has ended, so that the port
   sending the run receives LIPs even where the ports between absorb the first
   of them. In INITIALIZING, initialization starts again on a write of 1 to
   CONTROL.init, which sets no IRQ_STATUS bit, and on a LIP from another port,
   which sets IRQ_STATUS bit 2. A received LIP is taken as another port's when two things hold. First, the
   LIPs that began this initialization have ended: since the start (where a
   LIP started it, that LIP counts) the engine has received a LIP and after it
   a word that is neither a LIP, a code violation nor a fill word that the
   elasticity buffer inserted. A run that goes on for the return wait (below)
   after the engine's last LIP of its LIP phase counts as ended too, because
   the port sending it has not received the engine's LIPs. Second, the
   LIP is not one of the engine's own LIP wave coming back, either its own
   LIPs round the loop or the LIPs of ports that restarted on them. For that the engine
   counts the LIPs it has sent whose wave may still come back:

   * Every LIP it sends, its own and those it repeats, adds one, and the
     count stops at 1,048,575.
   * Every LIP it receives takes one off, never below 0, except the LIPs of
     the starting run. The starting run is the run that contains the LIP
     that started this initialization, or the run arriving at a start while
     the count is 0. It belongs to the port before and is not an answer to
     the engine's LIPs.
   * When the LIPs that began this initialization end, the count is set to
     the number of LIPs sent since that run began, or since the start where
     the run began before it. Every LIP sent before it
     has come back within that run or was absorbed by the port after the
     engine, which began its own initialization on the first of them. The
     count is set, not only cut, because a copy that a repeating port
     inserted into that run can have taken one of the later LIPs off.
   * When the return wait passes without a LIP sent, the count is set to 0.
     The return wait is 398,630 word times (7.50 ms). FC-AL's longest round
     trip, half its default AL_TIME of 15 ms, is 398,438 word times at
     53.125 MHz, and the 192 more cover the LIPs that ports add to a wave as
     they pass it on. No wave of the engine's comes back later than that
     after its last LIP, whatever ended its LIP phase.
   * A core reset sets it to 0, and a disable leaves it.
   * Where the end of the starting run and the return wait fall in one word
     time, the end of the run sets the count.

   A received LIP that finds the count at 0, outside the starting run, is another
   port's, and the second such LIP in one run starts initialization again. The
   first is not enough, because a repeating port can insert a copy of the last
   LIP of a run, one more than the engine sent. The LIPs that follow straight
   on after the LIP phase, the end of the run from the port before, therefore
   start nothing. The LIPs of ports that restarted on the engine's own LIPs
   come back within the count and start nothing either. An engine alone on
   the loop, which receives only what it sent, and ports that all follow this
   rule finish one initialization for each start at any round trip that
   FC-AL allows, also where each LIP phase ends on another port's LIPs long
   before the engine's own wave has come round. Two CONTROL.init
   writes within one round trip, or two copies inserted into one returning
   run, can still start it once more on its own words (*fcal_port design
   review*, rows Z5 and Z6). A port that passes a run on ends its LIPs some
   words after that run has ended, and inserted fill words do not end a run,
   so a run that passes several ports can come back longer than the count
   and start a port once more (row AA3). Where a LIP that starts an
   initialization waits for an init frame's EOF, a starting run that ended
   during the wait ends at the first word after the start that is not a
   LIP. When a start takes effect, and what it clears,
   is given in Start timing and What a start clears.
2. The port then sends its own LISM frame (port name from PORT_NAME)
   repeatedly and examines the LISM frames it receives. One with a lower port
   name than its own is forwarded, and the port stops sending its own after
   the current one. One with a higher port name is discarded. A port that
   receives its own LISM back with its present mark or none (see Marks),
   before it has seen a lower name, becomes loop master. An own LISM with
   another mark was sent before the last start and is discarded, and so is
   its own LISM returning after the port has become master. The first own LISM
   follows one fill word after the port's LIPs, and each later one follows six.
   These fill words repeat received IDLEs and ARB(F0) and are IDLE in place of
   any other received word, as between the init frames of step 3.
3. From then on a port that has forwarded a lower LISM in this
   initialization forwards each init frame after updating it, from the step
   after the frame's EOF. Between init frames it repeats received IDLEs and
   ARB(F0) and sends IDLE for any other word. A frame whose EOF arrives while
   the port is still sending is dropped. A port that is neither master nor
   has forwarded a lower LISM discards every init frame but LISM, so that a
   frame of an abandoned initialization never goes round again behind the
   port's start. Every port sees the master's LISM before the master's first
   frame, because the master sends LIFA only after its LISM has passed every
   port.
4. The master sends LIFA, after six IDLEs, with a zero bitmap and waits for it
   to return. It then builds LIPA, LIHA, LISA, LIRP (offset 0, all AL_PA bytes
   FF) and LILP (the returned LIRP content) in turn from the frame returned in
   its buffer, each after the previous one has returned, and sends IDLE
   between them. A frame counts as returned only when it carries the code of
   the frame that the master sent last and the master's present mark or
   none. Any other frame is discarded and loads nothing. When LILP returns it
   sends CLS.
5. A port that is not master repeats the closing CLS one step after receiving
   it and enters MONITORING. The master absorbs its returning CLS and enters
   MONITORING.

A received init frame is good when its CRC, its code word and its exact
length are right and it ends with an EOF. The header is not checked, and
only the port that gave a frame its mark reads the mark. A bad
init frame is discarded, is not forwarded and loads nothing. ALPA_MAP (from
LISA), LOOP_MAP (from LILP), the claimed AL_PA and loop master are taken only
from good frames, so a bad LISA that follows a good one leaves ALPA_MAP as this
port forwarded it. A port updates each frame it forwards or originates as
follows.

* LIFA is not changed (there is no fabric).
* In LIPA the port claims its previous AL_PA if that bit is clear. The previous
  AL_PA is the one held at the end of the last initialization, if there was one
  and it was not 00.
* In LIHA the port claims ALPA_CONFIG.hard_alpa if ALPA_CONFIG.hard is 1 and
  that bit is clear. A hard_alpa that is not a valid AL_PA, or is 00, is never
  claimed.
* In LISA the port claims the lowest clear bit from bit 2 (AL_PA 01) to
  bit 127 (AL_PA EF). AL_PA 00 belongs to a fabric and is never claimed.
* A port claims in one frame at most in each initialization. A port that has
  not claimed by the end of LISA is non-participating (STATUS.participating
  at 0).
* In LIRP a participating port increments the offset byte and writes its AL_PA
  at the byte position given by the incremented offset. A port that finds an
  offset of 127 or more, and a non-participating port, leave LIRP unchanged.
* LILP is forwarded unchanged, and its content is kept as LOOP_MAP.

At the end STATUS.loop_up is 1, IRQ_STATUS bit 0 is set, and the ALPA_MAP
registers hold the LISA bitmap as it returned to this port or as this port
forwarded it. STATUS keeps the previous own AL_PA until the new initialization
ends, and then shows the new one, or 00 if nothing was claimed. LOOP_MAP reads
0 while initializing and until an LILP has been stored. An initialization that
finishes in the same cycle as a new start sets no bit 0. One that finishes in
the cycle in which a disable takes effect still sets bit 0, and loop_up stays
0.

Marks
   The low byte of each init frame's parameter field carries the mark of an
   initialization. The engine gives its own LISM and its frames as master the
   mark of its present initialization. The first start after a core reset
   gives 01, and a later start gives the next value, with 01 after FF, so the
   mark is never 00. A start keeps the mark when no own frame went out with
   it, because then no frame on the loop carries it.
   A frame that the engine forwards keeps the mark that it arrived with.
   The engine takes an own LISM or a master frame as returned only with the
   present mark or with 00, which ports that keep no mark send.

   The mark is needed because a start can end the new LIP phase long before
   the frames that the engine sent before the start have come back. A LIP
   count held from the last initialization, or a starting run from another
   port, ends the LIP phase after 12 LIPs, and the loop can still hold
   thousands of the engine's own LISMs, up to one return wait of them. Loop
   order keeps every frame sent before the start ahead of the frames sent
   after it, and a port that has forwarded no lower LISM does not pass an
   old frame on (step 3), so by the time the present LISM comes back every
   frame of the abandoned initialization has arrived. The mark is what tells
   the two apart before then. A frame 255 marks old would carry the present
   mark again, which needs 255 initializations that each send an own frame
   within one round trip.

Start timing
   With no init frame being sent, a start by CONTROL.init or by enable takes
   effect in the core cycle in which the request reaches the loop port. With
   no frame committed or being sent either, the first LIP is on ``ser_data``
   4 slots later, and after a restarting LIP it is on ``ser_data`` 4 slots
   after the slot that read that LIP.

   A disable, a CONTROL.init write or a restarting LIP that comes while
   ``loop_init`` is sending an init frame, its own or one it forwards, takes
   effect after that frame's EOF. The frame is sent whole with its CRC and
   EOF. After a start, 0 or 1 fill word lies between that EOF and the first
   LIP.

   A start that comes while the transmit framer has committed to a frame (it
   waits for its gap after the previous EOF) or is sending one takes effect
   at once. That frame is still sent whole, with its normal gap of fill words
   before it, and the first LIP follows its EOF.

   A CONTROL.init write and, in the same cycle, a LIP that starts an
   initialization (in INITIALIZING, one from another port as step 1 gives)
   start one initialization, and IRQ_STATUS bit 2 is set. When the two come within a few core cycles of
   each other, the outcome is free: either may start the initialization, and
   bit 2 may or may not be set. The same holds for a write of 1 to
   CONTROL.enable that takes effect while LIPs arrive.

What a start clears
   Everything that an initialization builds is cleared when the new
   initialization takes effect: loop master, the forwarder role, the record
   of a claim and the AL_PA claimed, the LOOP_MAP store, ALPA_MAP,
   STATUS.loop_up and participating, and the mark takes its next value if an
   own frame went out with it. From the request until the new LIP
   phase ends, no received word is taken into the init-frame buffer, so a
   frame whose SOF came before or during the LIP phase is never judged and
   loads nothing, an own LISM included. The buffer's words are not cleared,
   since a word is read from it only as part of a good frame received whole
   after that, or as LOOP_MAP once a good LILP has been stored. A disable
   that waits for an EOF with no start requested still lets received init
   frames load.

Limits
   The engine has no timer on the steps of an initialization, so in the
   cases below the loop does not recover on its own. To recover from them,
   host software waits for IRQ_STATUS bit 0 with a timer of its own.

   * A loop that never returns the frames leaves the engine in INITIALIZING.
     You write CONTROL.init to try again, or clear CONTROL.enable to return
     the engine to repeating.
   * In a loop with ports that keep no mark, the engine can still take an
     own LISM or a frame of an abandoned initialization that such a port
     forwarded, with mark 00, as its present one.
   * A core reset starts the marks again at 01, so an own LISM sent with
     mark 01 or 02 before the reset can still be on the loop, forwarded by
     the other ports, and make the engine master in one of its first
     initializations after the reset (*fcal_port design review*, row AA8).
   * Two ports with one port name take each other's LISMs for their own.
     PORT_NAME must be unique on the loop and written before CONTROL.enable.
   * A disable during INITIALIZING can leave the other ports waiting, for
     example with a LISM or LIFA circulating and no port to absorb it. You
     start an initialization at another port, or set CONTROL.enable again,
     which starts one here.

   The return wait of step 1 also ends the stalls that the LIP count alone
   leaves, where one port sends LIPs that no port answers because a start was
   hidden from the others (*fcal_port design review*, rows Z2 to Z4). Such a
   stall ends by itself, and the loop then finishes. A start during a stall
   can make it longer. In the review's model of the rule, over 4,000 random
   loops of 2 to 4 ports, all with round trips shorter than the return wait,
   every stall ended within one return wait and three round trips after the
   last start (row AA1). Taken to the longest loop that FC-AL allows, that is
   30 ms, within its LP_TOV of 2 s, but no loop with a round trip near the
   return wait was run.


Buffer-to-buffer credit
=======================

Login BB_Credit is 0. Credit is counted per circuit in both directions by
``credit_control``. Both counts are cleared when the state machine enters
MONITORING or INITIALIZING, so every circuit opens with both at 0, and both
are kept through XMITTED_CLOSE and RCVD_CLOSE, because the partner may still
send a frame on an R_RDY it holds after the engine's CLS has left.

Transmit credit
   Each R_RDY received in the circuit adds one. The engine takes one when it
   commits to a frame at a frame boundary, which is at or a few slots before
   the frame's SOF. An R_RDY received in the cycle of that commitment leaves
   the count unchanged and is the credit for that frame, and the send decision
   of that cycle counts it.

Receive credit
   The engine tracks promised, the R_RDYs sent in this circuit less the frames
   that opened a buffer in it. In OPEN or OPENED it sends an R_RDY whenever the
   free receive buffers exceed promised. Free counts only buffers that are
   actually empty. A buffer that holds a frame from an earlier circuit is full
   until it is released, and a released buffer becomes free once the last beat
   of the releasing request has been transferred. At an open the engine
   therefore sends one R_RDY for each free buffer, up to 3, and then one for
   each buffer freed.

   Every SOF received with promised above 0 opens a buffer and takes one from
   promised, whether the frame turns out good or bad. A bad frame frees its
   buffer at once, which earns a new R_RDY. A SOF received with promised at 0
   starts a bad frame (no credit) and changes no count.

``credit_control`` checks both counts against shadow counts in assertions, and
the testbench checks them against shadow models built from the words on the
ports.


Transmit path
=============

Commands are accepted on ``txp_cmd`` into a 4-entry queue, and a command keeps
its entry until its completion has been loaded into the ``txp_done`` register.
Payload beats go into a 256-beat ring, the 512-word transmit frame buffer in
two banks. The framer reads the ring through a 16-word (8-beat) prefetch buffer
in flops, and each ring beat is freed as soon as the prefetch has read it.

The framer resolves the next command while the frame before it is still being
sent. To resolve it, the exchange engine reads the exchange entry through the
cache and the destination's login entry. The fields of the sent header are
listed in *Frames*. The entry is updated in the same step that resolves the
header, so before the SOF is sent:

* entry.seq_cnt is incremented, or set to 0 if F_CTL bit 19 is 1.
* entry.rel_offset is increased by 4 x words if R_CTL is 01 (solicited data).

The framer shows the head command to the loop port with three levels:
``tx_frame_pending`` (the queue is not empty), ``tx_frame_resolved`` (the
header is resolved, and ``tx_frame_dest_al_pa`` is valid from then on) and
``tx_frame_ready`` (resolved and payload complete). ``tx_frame_ready`` may rise
while the previous frame is still being sent.

The resolve treats a login entry that names the own AL_PA, while the engine
is participating, as one that is not valid. A command that fails the resolve
is never shown as resolved and is never arbitrated for. A resolved command
whose destination has since become the own AL_PA, through a later
initialization, is caught before it is committed. Both kinds are dropped, with
their payload, once the payload is complete and no frame is in flight, and no
OPN to the own AL_PA is ever sent. Their status and what they update are given
in *Completions*.

Completion status 0 is given only after the frame's EOF has left on
``ser_data``, that is, has been transferred with ``ser_ready`` high. Each word
in the transmit word queue of ``tx_word_select`` carries an EOF flag for this,
and ``tx_framer`` counts the frames whose EOF has not yet left. Completions and
frames go out in command order.

Host response
   Line rate assumes the host response given in *Transmit payload channels*,
   with the next beat within 20 core cycles of the rise of
   ``txp_data_ready``. The ring holds one full payload, so the last beat of frame k+1 can be
   written only after the last beat of frame k has left the ring. Counting
   slots from the SOF of frame k, its payload is sent in slots 7 to 518 and
   the SOF of frame k+1 is due in slot 527. Without the prefetch the last ring
   address would be freed 9 word times (13.5 core cycles) before that SOF. The
   prefetch reads it 16 word times earlier, which gives 25 word times, or 37.5
   core cycles. The ring-ready flag, the payload-complete and frame-ready flags
   and the send decision take about 5 of them, which leaves about 30 core
   cycles for the host's last beat. The 20-cycle response leaves about 10 core
   cycles of margin. A late last beat delays the SOF, and the circuit waits
   rather than closing.


Receive path and exchange updates
=================================

In OPEN, OPENED, XMITTED_CLOSE and RCVD_CLOSE the engine receives the frames
addressed to it into free credit buffers, lowest free index first. Whether a
frame is received is decided at its SOF, and a frame in progress finishes
under its own rules whatever the state does. The headers are held in flops,
one set for each buffer.

The bad-frame rules are given in *Frames*. A frame is judged bad on its D_ID
at header word 0, on its length at the 520th data word (too long), on its CRC
and length at the EOF (too short), on a code violation at once, and on any
other ordered set at once. After a code violation the buffer is freed and its
R_RDY is owed at once, while the rest of the frame still arrives.

Each credit buffer moves through free, receiving, queued (waiting for its
notice) and held. Frames are handled one at a time in order of reception. At a
good EOF the header goes to the exchange engine, and the notice is raised when
the engine answers.

* Exchange e is OX_ID[6:0] if OX_ID[15:7] is 0 and entry e is valid.
  Otherwise status bit 0 is set.
* For a known exchange, if entry.rx_id is FFFF it takes the frame's RX_ID, and
  otherwise a different RX_ID sets status bit 1. A SEQ_CNT different from
  entry.seq_cnt sets status bit 2. With R_CTL at 01, status bit 3 is set when
  PARAMETER, all 32 bits, differs from entry.rel_offset zero-extended to 32
  bits.
* entry.seq_cnt then becomes SEQ_CNT + 1, or 0 if F_CTL bit 19 is 1, and for
  R_CTL at 01 entry.rel_offset becomes PARAMETER + 4 x payload words, modulo
  2^24.
* These updates are made whatever the status, for a known exchange only, and
  the notice is issued after them. COUNT_RX_FRAMES and IRQ_STATUS bit 3 are
  updated when the notice is raised.

Receive read
   A read request takes 4 core cycles from the accepting edge to the first beat
   on ``rxp_data`` when it meets no write of the framer. A read of the address
   that the framer writes in the same cycle is held for one cycle (see
   Memories). The bounds that result are given in *Read requests and data*.

   .. list-table::
      :header-rows: 1
      :widths: 10 90

      * - Edge
        - Action
      * - 0
        - The request is accepted and the read address register loads.
      * - 1
        - Both banks of the chosen buffer sample the address. The path from
          the address register to the addr1 pins is a full cycle of up to
          about 2.5 mm, since seven of the eight addr1 pins sit on the
          macro's outer edge.
      * - 2
        - The capture register beside each bank takes dout1, which arrived
          after the falling edge, so only half a cycle of wire is spent near
          the bank.
      * - 3
        - The buffer select register near the west edge takes one of the
          three buffers.
      * - 4
        - The port register drives the first beat on ``rxp_data``.

   The table gives a read that meets no write. A 4-entry queue behind the port
   register holds the beats in flight while ``rxp_data_ready`` is low. The
   streaming, stall and release rules are given in *Read requests and data*
   and *Release*.


Exchange table, login context and cache
=======================================

The exchange table and the login context hold 128 entries of 64 bits each,
laid out as in *Exchange and login windows*.

The active-exchange cache holds EXCHANGE_CACHE_ENTRIES entries (48 by default,
16 to 48 allowed), fully associative on the exchange index. Each entry holds
the 64-bit exchange entry, a valid bit and a dirty bit. A miss fetches the entry
with two table reads and installs it. The victim is chosen round-robin, and a
dirty victim is first written back with two table writes. The engine makes all
its updates (see Transmit path and Receive path) in the cache.

The exchange engine serves one request at a time, and finishes each one,
lookup, write-back, fetch, login read and update included, before it starts
the next. Its requests are the receive updates, the transmit resolves and the
register window accesses, and the order in which it takes them is given in
*Ordering and contention*. A window access to a cached exchange entry reads or
writes the cache entry, and a write marks it dirty. A window access that misses,
and every login window access, reads or writes the table and never allocates a
cache entry. Because only one request is in progress, a register access never
meets a fetch or eviction of its entry, and an entry is never busy when a
request looks it up.

``table_access`` is the only path to both tables, and the exchange engine is
its only client. It serves one command at a time, all reads or all writes, one
word per cycle with the low word first. The two words of an entry are written in consecutive cycles and read in
consecutive cycles, with no other access between them.

The 64-bit holding register of the low word and the capture register of a
low-word read sit in ``reg_file``. Their rules are given in *Exchange and login
windows*.

Note that a core reset empties the cache without writing dirty entries back,
so the table then holds each exchange as it was last written to the table. An
entry whose two-word write was cut by the reset is lost as well. You rewrite
the tables after a core reset.


Where requests meet
===================

The outcomes that the host and the link partner see are listed in *Ordering
and contention*, and the credit outcomes in Buffer-to-buffer credit. Inside
the block these rules hold as well.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A bad frame and a host release in one cycle
     - Both buffers are freed. The second freed pulse to ``credit_control``
       follows one cycle later.
   * - A no-credit SOF inside a frame, which ends that frame as bad
     - COUNT_BAD_FRAMES counts both frames.
   * - A frame start and the change in the free count
     - The free count may follow a frame start one cycle late, so no R_RDY is
       owed in the cycle after a frame start.
   * - The start of the next frame and the EOF of the frame before it
     - The framer may load the next frame in the cycle in which the link
       sends the EOF. An assertion checks that ``tx_frame_start`` never comes
       before that EOF has been popped.


Clocks, crossings and resets
============================

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - Frequency
     - Period
   * - core_clk
     - 79.6875 MHz
     - 12.549 ns
   * - pcs_clk
     - 53.125 MHz
     - 18.823 ns
   * - reg_clk
     - 66 MHz
     - 15.151 ns

pcs_clk and reg_clk are asynchronous to core_clk. Their sources are given in
*fcal_port integration notes*. There are three crossings: the elasticity buffer
(pcs_clk to core_clk), the register port handshake (reg_clk to core_clk and
back), and the single bits that cross on their own through ``sync_bit``, which
are the elasticity buffer's alive and overflow flags and the interrupt level
behind ``reg_irq``. The three resets are crossings too. Each of them is a
listed scheme in the sign-off configuration and is bounded by a
``set_max_delay``.

Resets
------

Each reset is asserted asynchronously and released through a ``reset_sync`` in
its own domain. A reset of one domain also resets the other side's half of
every crossing it touches. Its synchronized copy is asserted in the other
domain on that domain's clock edge, so that no flop there changes near its
clock edge, and is released through that domain's synchronizer. A
``reset_sync`` asserts the copy at the third edge of its clock after the other
domain's reset falls. It releases its own domain at the fourth edge after its
raw reset rises, because its synchronizer of the other domain's reset starts
asserted and the release takes two more stages.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - core_rst_n alone
     - Everything on core_clk is reset. The loop port state machine returns to
       MONITORING and is not participating. CONTROL and all registers return
       to their reset values, and the queues, buffers and cache are emptied. The
       table contents are kept, except as noted in Exchange table, login
       context and cache. The pcs side of the elasticity buffer and the reg
       side of the handshake are reset too. ``ser_valid`` is 0 from the
       assertion of the reset and 1 from the fifth core_clk edge after
       core_rst_n rises, one edge after the core leaves reset.
   * - pcs_rst_n alone
     - The receive word interface and both halves of the elasticity buffer are
       reset. Words keep flowing to the decoder, one per slot, and the core
       side sees inserted IDLE words, without an elastic error, until words
       flow again. A frame being received is bad (IRQ_STATUS bit 1). Other core
       state is kept. In a circuit the words lost can include the partner's CLS
       or R_RDYs, and the engine then waits in its circuit, because nothing
       times out. After a pcs reset that met a circuit, you write
       CONTROL.init to start an initialization.
   * - reg_rst_n alone
     - Both halves of the register port handshake are reset, and the registers
       and tables keep their contents. A window access that the exchange
       engine has accepted completes in the tables, and its response is
       dropped. The held address and data registers of the handshake have no
       reset and hold their value until the core half is idle, so a reset never
       makes the core write a wrong address. ``reg_ack`` is low during and
       after the reset until a new request.
   * - Together
     - Each domain is reset by its own reset and by the copies of the resets
       that share a crossing with it. The resets may be released in any
       order. A crossing leaves reset when both of its halves have been
       released.
   * - test_mode at 1
     - Each ``reset_sync`` passes its raw reset port straight through, and the
       other domain's reset is not applied.

No port accepts a transfer while the logic behind it is in reset. During a core
reset all ready outputs and ``reg_ack`` are low and no valid output is raised,
until the reset has ended and the core is out of reset. During a register reset
``reg_ack`` is low, and during a pcs reset the received words are not taken.
After each reset ends, the first access (a register request, a ``txp_cmd`` or
an ``rxp_req``) may come in the first cycle after the reset port is released.
It is held, as the channel rules require, until the synchronized reset has been
released, and is then served normally. A register request taken while the core
half is still in reset is served once it comes out, and a ``reg_req`` that is
high when ``reg_rst_n`` rises is served.

Minimum reset length
   Each reset must be asserted for at least 10 cycles of the slowest clock
   (pcs_clk), 190 ns, and the testbench uses exactly 190 ns in its
   minimum-length runs. The reset's own domain is reset at once, since the
   assertion is asynchronous. A synchronized copy in another domain is asserted
   at most 3 of that domain's cycles later, which is 37.6 ns on core_clk,
   45.5 ns on reg_clk and 56.5 ns on pcs_clk. 190 ns is 15 core_clk, 12 reg_clk
   and 10 pcs_clk cycles, so each half of each crossing is held in reset for at
   least 7 cycles of its clock before the raw reset can be released. The
   pipelines and handshakes that a reset must clear have asynchronous resets on
   their control flops. They are clear as soon as the reset, or its copy, is
   asserted, and do not need to drain. All three clocks must run while a reset
   is asserted, because the copies are asserted on clock edges.


Modes, scan and constraints
===========================

The block has two modes, ``func`` and ``shift``. In shift every clock port
runs at 20 MHz (50 ns).

Full scan uses eight chains, each in one clock domain, so no lockup latches are
needed. While ``test_mode`` is high each ``reset_sync`` passes its raw reset
port through. Shifting then cannot assert a reset, and the tester controls the
resets. No chain ends on a synchronizer's first stage, so that the first stage
drives nothing but the second stage and keeps its settling time. The core
domain takes six chains, and pcs_clk and reg_clk take one each.

Clock gating uses ``sky130_fd_sc_hd__sdlclkp`` cells behind ``clock_gate``, with
the test enable driven from ``scan_en``. It covers the receive header
registers and last-word register, the read output queue, the transmit request,
response, staging, output and prefetch registers, the loop initialization
buffer, the exchange cache, the register file and the elasticity buffer
storage. Registers that drive a top-level port and the macro clocks are not
gated.

Constraints are written by mode and arranged by clock and interface. Setup
uncertainty is 3% of each clock's period and hold uncertainty is 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 22 22

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - core_clk
     - func
     - 12.549 ns
     - 0.377 ns
     - 0.05 ns
   * - pcs_clk
     - func
     - 18.823 ns
     - 0.565 ns
     - 0.05 ns
   * - reg_clk
     - func
     - 15.151 ns
     - 0.455 ns
     - 0.05 ns
   * - every clock port
     - shift
     - 50 ns
     - 1.5 ns
     - 0.05 ns

Port budgets are set by prefix, as a share of the period of the port's own
clock, and counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Ports
     - Clock
     - Input
     - Output
     - Outside delay in func
   * - ``pcs_*``
     - pcs_clk
     - 45%
     - 45%
     - 8.470 ns
   * - ``ser_*``
     - core_clk
     - 45%
     - 45%
     - 5.647 ns
   * - ``rxp_*``, ``txp_*``
     - core_clk
     - 40%
     - 40%
     - 5.020 ns
   * - ``reg_*``
     - reg_clk
     - 50%
     - 50%
     - 7.576 ns
   * - ``scan_*``, ``test_mode``, ``core_*``
     - core_clk
     - 50%
     - 50%
     - 6.275 ns

In shift mode every port, the functional interfaces included, is held to 50% of
the 50 ns shift period, which is at least as strict as any functional share.
Every port is driven by a ``sky130_fd_sc_hd__buf_4`` and loaded with 10 fF.

The resets and all crossings between the three clocks are bounded by
``set_max_delay -ignore_clock_latency`` together with ``set_false_path -hold``,
each with its reason written above it. Clock groups and full false paths are
not used, because they would remove the bound. Case analysis holds
``scan_en`` and ``test_mode`` at 0 in func and at 1 in shift. Timing uses 5%
early and late derates on cells and nets, and 10% on the macros, whose view is
typical only.


Floorplan
=========

Outline
   Utilization counts standard cells, taps and macros over the core area, as
   the flow and the sign-off command count it. The ten macros take
   10 x 479.78 x 397.5 um = 1.907 mm2. About 0.40 mm2 of standard cells and
   about 0.05 mm2 of taps are planned. At the starting utilization of 45%
   these 2.357 mm2 need a core of about 5.24 mm2. At the aspect ratio of
   1.5:1 this is 2,800 um by 1,870 um. The figure is recomputed from the first
   synthesis and fixed at RTL freeze.

Macros
   The macros stand in two rows of five, along the north and south core edges,
   each row about 40 um in from the edge because pins sit on all four macro
   edges. The outer strip holds rows and taps, and it is where the write data,
   the read addresses and the buffer of each macro's clk0 pin are placed. Each
   macro turns its dout1 edge (the top edge in its own frame) to the middle
   band, so the north row is mirrored. The receive banks take the west and
   centre positions, and the transmit banks, the exchange table and the login
   context the east positions, so that host reads cross three macro pitches at
   most. Five macros and four channels of about 70 um take 2,679 um of the
   2,800 um width. The channels carry soft blockages so that the placer does
   not fill their mouths.

   Each row's dout1 edge stands 0.8 um outside a boundary of the 6.9 um
   global-routing grid, counted from the die origin: the north row's lower
   edge 0.8 um above a boundary, the south row's upper edge 0.8 um below one.
   The 1.06 um pins then lie wholly in the routing cell that the edge cuts,
   beside a cell wholly outside the macro. A cut cell has no vertical
   capacity, and pins across a boundary overflowed (``runs/route_1.rst``).

Middle band
   The logic sits in the band between the rows, about 995 um tall (1,870 um
   less two rows of 397.5 um, each 40 um in). It is placed near its macros and
   ports rather than spread across the band.

   In the placement that the flow gives, every unit lies in the west 53% of
   the band (registers at x = 60 to 1,470 um), drawn by the 421 west pins and
   the six receive banks, and the east half holds the transmit banks, the two
   tables and the wires to the SerDes pins. The loop port state machine and
   the framers are therefore not beside the SerDes pins. The exchange cache's
   4,501 registers lie in about 600 by 230 um near x = 1,000 um. No placement
   region moves a unit. The slew misses of release_3 lay inside the exchange
   cache, but the worst of release_4 lie on the ``ser_`` outputs, whose port
   buffers stand beside the transmit framer, 1.7 mm from their pins
   (``runs/rc_1.rst``). The routed-database ECO puts repeaters on them, and
   in release_8 no signal pin is over the limit. A region that moves the transmit
   framer and the loop port east would shorten them, and has not been tried.

Pins
   .. list-table::
      :header-rows: 1
      :widths: 14 58 28

      * - Edge
        - Ports
        - Placement
      * - East
        - ``pcs_*`` (with ``pcs_clk``, ``pcs_rst_n``), ``ser_*``
        - within the middle band's height
      * - West
        - ``rxp_*``, ``txp_*``, ``reg_*`` (with ``reg_clk``, ``reg_rst_n``)
        - within the middle band's height
      * - South
        - ``core_clk``, ``core_rst_n``
        - at the south mouth of the macro channel nearest the centre, never
          under a macro
      * - South
        - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
        - beside the core clock pins

   The west edge carries 421 pins, the east edge 77 and the south edge 20.
   The two channels beside the centre macro are equally near the centre, and
   the clock pins take the western one (between the second and third columns),
   which is nearer the six receive banks.

Routing and power
   Signals route on met1 to met4. The power grid has met1 rails, met4 straps,
   and met5 straps for power only, 1.6 um wide at a 27.2 um pitch (the chip
   grid's pitch), joined to each macro's met4 ring. Static IR drop must stay
   within 3% of the slow corner's 1.60 V (48 mV) on each rail, with 6 mW
   (3.75 mA) per macro.


Clock tree
==========

``core_clk`` enters at the south mouth of the channel west of the centre
macro. Two clock inverters at the pin, one for the register tree and one for
the macro tree, each drive a trunk up that channel to their tree's root in
the band. Each root stands at the centroid of its loads, so a trunk ends under
the sinks rather than at the band's middle. The farthest
sinks are the gated flops at the band's corners and the clk0 pins of the
corner macros, about 3 mm of Manhattan wire from the pin.

The insertion delay is counted from the ``core_clk`` port to each flop and
each macro clock pin. It must stay within 3.5 ns at the slow corner with the
5% derate. The tree is built of clkinv_16 stages, because at the slow corner
an inverter is much faster than a buffer for the same load. From the
``sky130_fd_sc_hd__ss_100C_1v60`` tables at 0.22 ns input slew:

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Cell
     - Input (fF)
     - 0.10 pF
     - 0.20 pF
     - 0.30 pF
   * - clkbuf_16
     - 7.5
     - 0.39 ns
     - 0.48 ns
     - 0.59 ns
   * - clkinv_16
     - 40.8
     - 0.20 ns
     - 0.27 ns
     - 0.35 ns
   * - sdlclkp_4
     - 4.0
     - 0.68 ns
     - --
     - --

The inverter's input load is five times the buffer's, so a net of inverters
takes few loads, and the tree's fanout comes from the lower levels, where the
loads are clock gates and leaf buffers. Every clock net is held under a load
(pin capacitance plus 0.215 fF/um over the rectilinear spanning tree of the
driver and its loads). These loads set the shape:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Net
     - Load (pF)
     - Reason
   * - Clock gate copy to its flops
     - 0.038
     - sdlclkp_4 gives 150 ps of slew into 0.047 pF at the typical corner,
       the clock-pin limit; at 0.042 pF the routed leaf nets of release_1
       reached 161 ps
   * - clkbuf_16 leaf to free flops
     - 0.11
     - 0.123 ns of slew into 0.105 pF at the typical corner
   * - Level 1 (to gates and leaves)
     - 0.30
     - 32 loads at most; 0.30 ns of output slew at the slow corner
   * - Level 2 and above
     - 0.40
     - eight loads at most; raised by 0.05 pF, up to 0.60 pF, where a level
       would not halve the count of its loads. 0.40 pF keeps the register
       tree at four levels with an inverter root (``runs/release_14.rst``)
   * - Macro clock pin
     - 0.12
     - two pins at most, for 150 ps at the typical corner
   * - Macro levels
     - 0.45, then 0.55
     - the macro pins lie along both rows, up to 2.6 mm apart
   * - Top of each tree
     - 0.55
     - eight items at most, so that the placed top items of the register
       tree need no fifth level

Every flop is reached through the port inverter, a root, the same count of
inverter levels and one leaf driver, which is a copy of its clock gate for a
gated flop and a clkbuf_16 for a free one. A clock gate is copied once for
each cluster of its flops, takes the gate's enable and test enable, and drives
its flops with no buffer below it. The count of inversions is even on every
path. The port inverter and the roots make two, so the levels are even in
number. With an odd count the port inverter drives the top of each tree
through the trunk, and where that net would carry more than 0.55 pF from the
pin, each tree gets a clkbuf_16 root instead, which keeps the polarity.

The 20 macro clock pins have a tree of their own. An inverter beside each pin
or pair of pins drives it, and the macro levels above have the register
tree's parity. The register tree and the macro tree each have a root and a
port inverter and trunk of their own, so the register trunk does not carry
the macro root, 330 um from the register root. The second port inverter adds
0.038 pF to the port's net, which costs about 0.06 ns there and saves more on
the shorter register trunk once routed (``runs/cts_4.rst``). The macros are
reached one leaf stage ahead of the registers.

The register tree's trunk, its root's net and the nets of levels 4, 3 and 2
(36 nets) are routed with a rule of double width and double spacing. These
nets join drivers across the band, and with the default rule the router put
parts of them on met1 and met2, whose resistance at the maximum RC rules
slows the next edge (1.3 mm of the root's 2.4 mm net in release_8, which put
two level-4 inputs over the 0.75 ns slew limit). With the wide rule global
routing keeps them on met3 and met4. The clock layer range that the
floorplan stores does not do so. The ECO routes these nets again at the
default width along the same guides (Closure on the routed layout), so the
final layout keeps their layers but not their width. The macro tree keeps the default rule,
because its wide nets pushed an SRAM read-data net into a gcell of no
capacity (``runs/cts_3.rst``).

The stages below are those of the path to the latest flop of the built tree
on the final placement (``runs/cts_2.rst``), at the slow corner with the 5%
derate and placement parasitics. Every stage runs at 0.25 to 0.47 ns of input
slew rather than the 0.22 ns of the table above, so each inverter stage takes
0.36 to 0.60 ns.

.. list-table::
   :header-rows: 1
   :widths: 38 18 16 14 14

   * - Stage
     - Cell
     - Load (pF)
     - Delay (ns)
     - Total (ns)
   * - Port, from a buf_4
     - --
     - 0.06
     - 0.20
     - 0.20
   * - Port inverter and trunk
     - clkinv_16
     - 0.38
     - 0.42
     - 0.62
   * - Register root, to four top items
     - clkinv_16
     - 0.46
     - 0.60
     - 1.22
   * - Levels 4 to 2
     - clkinv_16
     - 0.24 to 0.30
     - 0.36 to 0.46
     - 2.44
   * - Level 1, to 16 gates and leaves
     - clkinv_16
     - 0.25
     - 0.38
     - 2.82
   * - Clock gate copy, seven flops
     - sdlclkp_4
     - 0.04
     - 0.51
     - 3.32

About 0.18 ns is left against 3.5 ns before routing. With gate copies of
0.042 pF the routed layout read 4.051 ns (release_1): the register root's top
net of four items was routed near 0.6 pF, and its wire resistance gave the next
inverter an edge slow enough to take about 0.94 ns, which the load model,
counting capacitance alone, does not see (``runs/route_3.rst``). With gate
copies of 0.038 pF the built tree reads 3.208 ns, the root carries three top
items on 0.46 pF, and the routed layout reads 3.359 ns (release_3,
``runs/release_3.rst``). Read with the kit's maximum RC rules, which the slow
corner takes, the routed tree of the mended RTL reads 3.911 ns, over the
limit (``runs/release_8.rst``, ``runs/cts_3.rst``). ``make
tree-insertion`` measures the built tree from the port with placement
parasitics and fails above 3.5 ns, and ``make insertion-delay`` measures the
routed layout.

Built tree
----------

``flow/scripts/clock_tree.tcl`` builds the trees of all three clocks by
query. Gated flops are clustered per gate under the gate's load, free flops
under the leaf's, and each level clusters the inputs of the level below by
halving across the longer side until every cluster fits its fanout and load.
A driver stands at the centroid of its loads, or beside a macro where the
centroid falls on one, and detailed placement then legalizes it. The flow's
inverter cloning and its tree builder are not run on the built trees.

On release_8's placement the core_clk tree has 1,757 leaf drivers, four
register levels and four macro levels, and reaches the latest flop in
3.274 ns with placement parasitics (``runs/release_8.rst``).

The first built tree, with clkbuf_16 at every level, a buffer level under
every clock gate and fanout of four at the lower branch levels, needed nine
stages and read 5.597 ns routed (``runs/cts_1.rst``, ``runs/route_2.rst``).

Closure on the routed layout
----------------------------

Design repair works on estimates, and sign-off judges the routed layout with
extracted parasitics. In release_3 the flow's estimates used the platform's
wire values, which are those of nominal metal, while sign-off extracts the
slow corner with the maximum rules at 100 C. Fitted to that extraction over
every routed signal net, met1 and met2 have 1.86 times the platform's
resistance and met3 and met4 1.47 times, and met2 and met4 more capacitance
(``runs/rc_1.rst``). The antenna diodes also came after the last repair. On
release_3's global routes the platform's values put 768 of the 2,101 cell
pins that sign-off finds over the 0.75 ns slew limit over it, and the fitted
values 1,247.

The flow therefore reads the fitted values in every stage
(``flow/scripts/set_rc.tcl``), and repairs slew and capacitance once more
after antenna repair, with the parasitics estimated again first, since the
nets that antenna repair changes stay marked invalid until a placement
estimate clears them (EST-0104 otherwise). Repair at global route aims at
90% of each limit. Placement repair keeps no margin, because a 30% margin
there nearly doubled its buffers (1,334 against 681) and global routing
overflowed. In release_4 this left 115 pins over the slew limit at ss, where
release_3 had 2,104, and none over capacitance (``runs/release_4.rst``).

The misses lie mostly inside the exchange cache and the logic beside it,
where global routing needs about 20 of its 30 extra passes, and not on wires
between the east macros and the west logic. The scan enable and reset trees
are built again from the placed loads after global placement, with at most
32 loads and 0.20 pF a buf_8, which gives a 0.5 ns slew at the slow corner.
What the estimates still miss is repaired on the routed layout. After
detailed routing, ``make finish`` runs an ECO on the routed database in flow
variant eco (``runs/eco_2.rst``, ``runs/eco_3.rst``). It extracts both
corners with the kit's rules, as sign-off does, and reads the SDC again on
that extraction so that the port budgets count from the routed clock
arrivals. The extraction runs in a session of its own, because the detailed
router misreads the routed wires after an extraction in its own session
(DRT-1010).

The estimates read long single wires far too fast. On release_4's layout the
estimate gives ``ser_data[13]`` 0.69 ns, and the extraction 1.86 ns, for 1.65
mm of met1 driven by a buf_12, so design repair leaves such nets alone. The
ECO therefore puts a buf_8 repeater every 600 um along each net with one load
whose extracted slew is within 5% of the limit and whose route is longer than
600 um. At the slow extraction 600 um of met1 is about 1.1 kohm and 0.14 pF,
which a buf_8 drives with about 0.36 ns of its own slew and about 0.16 ns more
along the wire, so the repeaters hold the limit whatever layer the router
takes. The repeaters follow an L-shaped path from driver to load, the one of
the two with fewer points over a macro. Design repair then works on the rest
without a margin, a buf_8 is put beside each driver whose net is still over
the limit (a gate at its largest size, where repair finds no place for a
buffer), and setup and then hold are repaired, hold with a 0.05 ns margin.

Only new, resized and reconnected cells are legalized. The wires of the nets
that they touch are removed, with those nets' antenna diodes, and only those
nets are routed again. Incremental global routing is allowed to leave
overflow for the detailed router, because otherwise it removes and reroutes
every net through an overflowed gcell. The 36 wide clock nets lose their
wires and their wide rule at the start of each round, and are routed whole
at the default rule along their global-route guides, on met3 and met4. The
detailed router otherwise reroutes parts of them near the ECO's changes, and
in a trial those joined pieces left the nets open for the next round
(DRT-0206, ``runs/cts_4.rst``).
The ECO runs twice, the second time on the first round's routed and extracted
layout, because the nets that a round changes are timed with no wire in its
own session. In release_8 the first round left 12 pins over the limit and the
second 2, two core_clk inverter inputs, which the ECO does not touch
(``runs/release_8.rst``).
The final views and every sign-off figure come from the second round's
variant, eco.

The placement repeats exactly: the scan stitching removes its tie cells in
name order (``runs/place_6.rst``). Any change that moves the placement must
be judged at global route before it is taken.
