===================
fcal_port interface
===================

fcal_port has a receive word port from the PCS and a transmit word port to the
SerDes on its east edge, and the host's payload ports and register port on its
west edge. This page gives what you see at those ports and in the registers.
The internal design is described in *fcal_port plan*.

Byte 3 of a word is ``data[31:24]`` and is transmitted first, and ``k[3]`` is
its K flag. A slot is a core_clk cycle in which ``ser_ready`` is high. Values
are hexadecimal unless a unit is given.


Ports
=====

The top module has one parameter, ``EXCHANGE_CACHE_ENTRIES`` (default 48,
allowed 16 to 48), the number of entries of the active-exchange cache.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 16 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 79.6875 MHz (12.549 ns)
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``pcs_clk``
     - in
     - 1
     - 
     - receive word clock from the SerDes, 53.125 MHz (18.823 ns)
   * - ``pcs_rst_n``
     - in
     - 1
     - asynchronous
     - receive word reset, active low
   * - ``reg_clk``
     - in
     - 1
     - 
     - register clock, 66 MHz (15.151 ns)
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - register port reset, active low
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 makes each reset synchronizer pass its raw reset port through
   * - ``scan_in``
     - in
     - 8
     - chain's clock
     - scan chain inputs, one bit per chain
   * - ``scan_out``
     - out
     - 8
     - chain's clock
     - scan chain outputs, one bit per chain

Receive and transmit words
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 16 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``pcs_data``
     - in
     - 32
     - pcs_clk
     - one decoded transmission word in every pcs_clk cycle
   * - ``pcs_k``
     - in
     - 4
     - pcs_clk
     - K flag of each byte of ``pcs_data``
   * - ``pcs_sync``
     - in
     - 1
     - pcs_clk
     - 1 when the PCS has word synchronization. A word with ``pcs_sync`` low
       is treated as a code violation
   * - ``ser_data``
     - out
     - 32
     - core_clk
     - transmit word
   * - ``ser_k``
     - out
     - 4
     - core_clk
     - K flag of each byte of ``ser_data``
   * - ``ser_valid``
     - out
     - 1
     - core_clk
     - 0 from the assertion of ``core_rst_n``. It is 1 from the fifth
       ``core_clk`` edge after ``core_rst_n`` rises, one edge after the core
       leaves reset, and stays 1
   * - ``ser_ready``
     - in
     - 1
     - core_clk
     - a word is taken in every cycle with ``ser_ready`` high

Receive payload
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 16 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rxp_notice_valid``
     - out
     - 1
     - core_clk
     - a frame notice is offered
   * - ``rxp_notice_ready``
     - in
     - 1
     - core_clk
     - the host takes the notice
   * - ``rxp_notice_buffer``
     - out
     - 2
     - core_clk
     - credit buffer that holds the frame, 0 to 2
   * - ``rxp_notice_words``
     - out
     - 10
     - core_clk
     - payload words, 0 to 512
   * - ``rxp_notice_exchange``
     - out
     - 7
     - core_clk
     - OX_ID[6:0] of the frame
   * - ``rxp_notice_status``
     - out
     - 4
     - core_clk
     - status bits, see Receive payload channels
   * - ``rxp_notice_r_ctl``
     - out
     - 8
     - core_clk
     - R_CTL of the header
   * - ``rxp_notice_type``
     - out
     - 8
     - core_clk
     - TYPE of the header
   * - ``rxp_notice_f_ctl``
     - out
     - 24
     - core_clk
     - F_CTL of the header
   * - ``rxp_notice_seq_cnt``
     - out
     - 16
     - core_clk
     - SEQ_CNT of the header
   * - ``rxp_notice_parameter``
     - out
     - 32
     - core_clk
     - PARAMETER of the header
   * - ``rxp_req_valid``
     - in
     - 1
     - core_clk
     - a read request is offered
   * - ``rxp_req_ready``
     - out
     - 1
     - core_clk
     - the engine takes the request
   * - ``rxp_req_buffer``
     - in
     - 2
     - core_clk
     - credit buffer to read, 0 to 2
   * - ``rxp_req_offset``
     - in
     - 8
     - core_clk
     - first 64-bit beat, 0 to 255
   * - ``rxp_req_beats``
     - in
     - 9
     - core_clk
     - beats to read, 1 to 256, with offset + beats at most 256
   * - ``rxp_req_release``
     - in
     - 1
     - core_clk
     - free the buffer after the last beat of this request
   * - ``rxp_data_valid``
     - out
     - 1
     - core_clk
     - a read beat is offered
   * - ``rxp_data_ready``
     - in
     - 1
     - core_clk
     - the host takes the beat
   * - ``rxp_data``
     - out
     - 64
     - core_clk
     - read data, two payload words
   * - ``rxp_data_last``
     - out
     - 1
     - core_clk
     - 1 on the last beat of each request

Transmit payload
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 16 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``txp_cmd_valid``
     - in
     - 1
     - core_clk
     - a frame command is offered
   * - ``txp_cmd_ready``
     - out
     - 1
     - core_clk
     - the engine takes the command. Low while the 4-entry queue is full,
       that is while four accepted commands await their completion
   * - ``txp_cmd_exchange``
     - in
     - 7
     - core_clk
     - exchange index, 0 to 127
   * - ``txp_cmd_r_ctl``
     - in
     - 8
     - core_clk
     - R_CTL of the frame
   * - ``txp_cmd_type``
     - in
     - 8
     - core_clk
     - TYPE of the frame
   * - ``txp_cmd_f_ctl``
     - in
     - 24
     - core_clk
     - F_CTL of the frame
   * - ``txp_cmd_words``
     - in
     - 10
     - core_clk
     - payload words, 0 to 512
   * - ``txp_data_valid``
     - in
     - 1
     - core_clk
     - a payload beat is offered
   * - ``txp_data_ready``
     - out
     - 1
     - core_clk
     - the engine takes the beat. Low while the 256-beat ring is full
   * - ``txp_data``
     - in
     - 64
     - core_clk
     - payload, two words a beat
   * - ``txp_data_last``
     - in
     - 1
     - core_clk
     - 1 on the last beat of each command. Not used by the engine, which
       counts beats from ``txp_cmd_words``
   * - ``txp_done_valid``
     - out
     - 1
     - core_clk
     - a completion is offered
   * - ``txp_done_ready``
     - in
     - 1
     - core_clk
     - the host takes the completion
   * - ``txp_done_exchange``
     - out
     - 7
     - core_clk
     - exchange index of the completed command
   * - ``txp_done_status``
     - out
     - 2
     - core_clk
     - 0 sent, 1 not sent

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 16 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - request, held until ``reg_ack`` rises
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - acknowledge, held until ``reg_req`` falls
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - byte address. Bits 1:0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high after a read, undefined
       after a write
   * - ``reg_irq``
     - out
     - 1
     - reg_clk
     - high while (IRQ_STATUS & IRQ_ENABLE) is not 0, a few cycles late
       because the level is registered and synchronized into reg_clk


Channel rules
=============

Valid/ready channels
   Every ``rxp_``, ``txp_`` and ``ser_`` channel transfers when valid and ready
   are both high at a rising edge of core_clk. Once raised, a valid holds its
   payload until the transfer, while ready may change at any time. Every output
   of a channel is driven from a flop.

Register handshake
   The register port is a four-phase request and acknowledge on reg_clk. You
   raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
   The engine raises ``reg_ack``, with ``reg_rdata`` valid for a read, and holds
   it until ``reg_req`` falls, then lowers ``reg_ack``. You may raise a new
   ``reg_req`` only after you have seen ``reg_ack`` low. ``reg_ack`` rises within
   100 core cycles of the rise of ``reg_req``, whatever the traffic.

Resets
   During a core reset every ready output and ``reg_ack`` are low, no valid
   output is raised and ``ser_valid`` is 0. During a register reset ``reg_ack``
   is low, and it stays low after the reset until a new request. After each
   reset ends, the first access may come in the first cycle and is served
   normally. The reset rules are given in *fcal_port plan*, section Resets.


Transmission words and ordered sets
===================================

A data word has k = 0000. An ordered set has k = 1000 and byte 3 = BC. Any other
k pattern, or k = 1000 with another byte 3, is a code violation.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Ordered set
     - Data
     - Class and use
   * - IDLE
     - BC95B5B5
     - fill word
   * - R_RDY
     - BC954A4A
     - primitive signal
   * - ARBx
     - BC94xxxx
     - fill word. Byte 1 and byte 0 are AL_PA x (ARB(F0) = BC94F0F0). BC94
       with unequal bytes 1 and 0 is an unknown ordered set
   * - SOFi3
     - BCB55656
     - frame delimiter
   * - SOFn3
     - BCB53636
     - frame delimiter
   * - EOFn
     - BC95D5D5
     - frame delimiter. Sent as BC95D5D5, received as BC95D5D5 or BCB5D5D5
   * - EOFt
     - BC957575
     - frame delimiter. Sent as BC957575, received as BC957575 or BCB57575
   * - OPNyx
     - BC91yyxx
     - primitive sequence, y the destination AL_PA and x the source AL_PA
   * - OPNyy (replicate)
     - BC91yyyy
     - primitive sequence. Received as an OPN to y from an unknown source,
       never sent
   * - CLS
     - BC85B5B5
     - primitive sequence
   * - LIP(F7,F7)
     - BC15F7F7
     - primitive sequence. A LIP with any bytes is treated as LIP
   * - MRKtx
     - BC5Fttxx
     - primitive signal, repeated and never originated
   * - any other ordered set
     - 
     - repeated in repeat mode and otherwise ignored. Received between frames
       it is counted in COUNT_UNKNOWN. Inside a frame it ends the frame as bad
       and is not counted in COUNT_UNKNOWN

A lower AL_PA value has the higher priority, and F0 is of lower priority than
every valid AL_PA. The 127 valid AL_PAs, by index i, are the following.
Bitmap bit i + 1 stands for AL_PA index i (see Loop initialization frames).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Index
     - AL_PA
   * - 0 to 15
     - 00 01 02 04 08 0F 10 17 18 1B 1D 1E 1F 23 25 26
   * - 16 to 31
     - 27 29 2A 2B 2C 2D 2E 31 32 33 34 35 36 39 3A 3C
   * - 32 to 47
     - 43 45 46 47 49 4A 4B 4C 4D 4E 51 52 53 54 55 56
   * - 48 to 63
     - 59 5A 5C 63 65 66 67 69 6A 6B 6C 6D 6E 71 72 73
   * - 64 to 79
     - 74 75 76 79 7A 7C 80 81 82 84 88 8F 90 97 98 9B
   * - 80 to 95
     - 9D 9E 9F A3 A5 A6 A7 A9 AA AB AC AD AE B1 B2 B3
   * - 96 to 111
     - B4 B5 B6 B9 BA BC C3 C5 C6 C7 C9 CA CB CC CD CE
   * - 112 to 126
     - D1 D2 D3 D4 D5 D6 D9 DA DC E0 E1 E2 E4 E8 EF


Frames
======

A frame is a SOF, six header words, 0 to 512 payload words, one CRC word and an
EOF. The header follows FC-FS.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Fields
   * - 0
     - R_CTL [31:24], D_ID [23:0]
   * - 1
     - CS_CTL [31:24], S_ID [23:0]
   * - 2
     - TYPE [31:24], F_CTL [23:0]
   * - 3
     - SEQ_ID [31:24], DF_CTL [23:16], SEQ_CNT [15:0]
   * - 4
     - OX_ID [31:16], RX_ID [15:0]
   * - 5
     - PARAMETER [31:0]

CRC
   The CRC word is the CRC-32 of Ethernet (polynomial 04C11DB7, initial value
   FFFFFFFF, input and output reflected, final XOR with FFFFFFFF, as Python's
   ``zlib.crc32``) over the header and payload bytes in transmission order,
   that is ``data[31:24]``, ``[23:16]``, ``[15:8]`` and ``[7:0]`` of each word.
   Bits 31 to 0 of the CRC are placed in ``data[31:0]``.

N_Port IDs
   D_ID and S_ID are {DOMAIN_AREA[15:0], AL_PA}. The engine fills them in on
   send, with the own AL_PA held when the SOF is sent, and does not check bits
   23:8 on receive. Each takes the DOMAIN_AREA in effect when it is built, so a
   frame sent while DOMAIN_AREA is written can carry the old domain in D_ID and
   the new one in S_ID. You write DOMAIN_AREA only while no frame is sent.

Delimiters
   The engine sends SOFi3 for the first frame of a sequence (SEQ_CNT = 0) and
   SOFn3 otherwise, and EOFt when F_CTL bit 19 (end of sequence) is 1, EOFn
   otherwise. It accepts SOFi3 or SOFn3 with EOFn or EOFt in any combination.

Sent header
   .. list-table::
      :header-rows: 1
      :widths: 25 75

      * - Field
        - Value
      * - R_CTL, TYPE, F_CTL
        - from the command
      * - D_ID
        - {DOMAIN_AREA, login.al_pa} of the destination login entry
      * - CS_CTL, DF_CTL
        - 0
      * - S_ID
        - {DOMAIN_AREA, own AL_PA}
      * - SEQ_ID
        - exchange index
      * - SEQ_CNT
        - entry.seq_cnt
      * - OX_ID
        - exchange index, zero extended
      * - RX_ID
        - entry.rx_id
      * - PARAMETER
        - entry.rel_offset, zero extended

   The destination login entry is the one named by the exchange entry's dest
   field.

Bad frames
   A received frame is bad when its CRC is wrong, when it has a code violation
   or any ordered set between SOF and EOF, when it has fewer than 7 data words
   (header and CRC) or more than 519 (512 payload words), or when it arrives
   with no credit buffer promised. A bad frame gives no notice, frees its
   buffer at once, increments COUNT_BAD_FRAMES and sets IRQ_STATUS bit 1. A
   frame whose D_ID[7:0] is not the engine's AL_PA while the engine is in a
   circuit is discarded in the same way. An ordered set other than EOF ends
   the frame at once, and a SOF there also starts a new frame.


Receive payload channels
========================

Notices
   One notice is given for each good frame received into a credit buffer, in
   order of reception. Its fields come from the frame's header, and
   ``rxp_notice_status`` holds these bits:

   .. list-table::
      :header-rows: 1
      :widths: 10 90

      * - Bit
        - Meaning
      * - 0
        - exchange unknown: OX_ID[15:7] is not 0, or the entry's valid bit is 0
      * - 1
        - RX_ID mismatch
      * - 2
        - SEQ_CNT out of order
      * - 3
        - relative offset mismatch

   Bits 1 to 3 are 0 when bit 0 is 1. The exchange checks and updates behind
   them are given in *fcal_port plan*, section Receive path and exchange
   updates.

Read requests and data
   Read data comes in request order, with ``rxp_data_last`` on the last beat of
   each request. Beat b of a buffer holds payload word 2b in ``rxp_data[31:0]``
   and word 2b+1 in ``rxp_data[63:32]``. The first beat is on ``rxp_data`` at
   most 5 core cycles after the accepting edge when ``rxp_data_ready`` is high,
   and 4 when the read meets no write of the framer. The framer writes both
   words of a beat at one edge, so a read meets at most one write and is held
   for at most one cycle. Later beats stream at one a cycle while
   ``rxp_data_ready`` is high, except that each can likewise be held once by a
   framer write and then follows the previous beat one cycle late.
   ``rxp_data_ready`` low stalls the beats without losing one.
   ``rxp_req_ready`` is low while a request is being served, that is, until
   its last beat has been read from the buffer. The next request can be taken
   while earlier beats wait for ``rxp_data_ready``, and its first beat still
   comes within the 5 core cycles.

   Outside the stated ranges the engine still completes the request: a
   ``rxp_req_beats`` of 0 reads one beat, beat addresses past 255 wrap to 0,
   and buffer 3 returns undefined data and ignores the release.

Release
   A release frees the buffer after the last beat of its request has been
   transferred. It acts only on a buffer whose notice you have taken, and is
   ignored otherwise. You must not request a released buffer again before a
   new notice names it. A read of a buffer that holds no notified frame
   returns the buffer's contents as they are, which are undefined. Such a read
   never stalls the engine or corrupts another buffer.


Transmit payload channels
=========================

Commands
   Each command sends one frame with the command's exchange, R_CTL, TYPE,
   F_CTL and payload word count. You keep ``txp_cmd_words`` at 512 or less.
   Commands stay queued across loop initialization and while the engine is
   disabled, and are sent once the loop is up again. Frames go out in command
   order.

Payload
   The payload of the commands arrives in command order, two words a beat, with
   word 2b in ``txp_data[31:0]`` and word 2b+1 in ``txp_data[63:32]``. The upper
   half of the last beat of an odd count is ignored. A command has
   ceil(words/2) beats, with ``txp_data_last`` on its last beat, and a command
   with 0 words has no beats. Beats may come before their command has been
   accepted.

Host response
   Line rate assumes that, while ``txp_data_ready`` is high, you present beats
   back to back, one each core cycle, up to the frame's last beat, and that
   after ``txp_data_ready`` has been low you present the next beat within 20
   core cycles of its rise. The engine then sends back-to-back full frames at
   one frame per 527 words. A slower host delays frames but does not close
   the circuit, since the engine waits for a command for the partner whose
   payload is still arriving.

Completions
   One completion is given for each accepted command, in command order. Status
   0 means sent. It is given only after the frame's EOF has left on
   ``ser_data``, that is, has been transferred in a cycle with ``ser_ready``
   high. The words waiting for ``ser_data`` in the transmit word queue carry an
   EOF flag for this, so a completion never comes ahead of its frame, however
   long ``ser_ready`` stays low. Status 1 means not sent. A command with
   status 1 is completed once its payload has arrived and no frame is in
   flight, and its payload is dropped. Status values 2 and 3 are not used.

   .. list-table::
      :header-rows: 1
      :widths: 50 50

      * - Command
        - Completion
      * - Exchange entry not valid (valid bit 0), or its destination's login
          entry not valid
        - status 1, nothing updated
      * - Login entry names the engine's own AL_PA when the command is
          resolved, while the engine is participating
        - status 1, nothing updated
      * - Resolved, and its destination then becomes the own AL_PA through a
          later initialization
        - status 1, given before its frame is committed. The exchange entry
          keeps the update made at the resolve

   The engine never sends OPN with its own AL_PA as the destination.

   A command for an AL_PA that no port on the loop holds is sent. Its OPN and
   the engine's own R_RDYs come back to the engine, the frame is sent on that
   credit and comes back as a misaddressed frame (COUNT_BAD_FRAMES,
   IRQ_STATUS bit 1), and the command completes with status 0.


Registers
=========

Registers are 32 bits at byte addresses. Fields are 0 after reset unless a
reset value is given.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 58

   * - Address
     - Name
     - Access
     - Fields
   * - 000
     - ID
     - RO
     - 46430100
   * - 004
     - CONTROL
     - RW
     - bit 0 enable, bit 1 init (write 1 to start an initialization, reads 0),
       bit 2 fairness (reset 1). When enable and init start an initialization
       is given in *fcal_port plan*, section Loop initialization
   * - 008
     - STATUS
     - RO
     - [2:0] loop port state, [8] loop_up, [9] participating, [10] loop
       master, [23:16] own AL_PA
   * - 00C
     - ALPA_CONFIG
     - RW
     - [7:0] hard_alpa, [8] hard
   * - 010
     - PORT_NAME_HIGH
     - RW
     - port name [63:32]
   * - 014
     - PORT_NAME_LOW
     - RW
     - port name [31:0]
   * - 018
     - DOMAIN_AREA
     - RW
     - [15:0]
   * - 01C
     - IRQ_STATUS
     - RW1C
     - bit 0 init done, bit 1 bad frame, bit 2 LIP that started an
       initialization, bit 3 notice with status bit 0, bit 4 elastic error.
       The cases of bits 0 and 2 are given in *fcal_port plan*, section Loop
       initialization
   * - 020
     - IRQ_ENABLE
     - RW
     - bits 4:0
   * - 024
     - COUNT_BAD_FRAMES
     - RO
     - bad frames, no-credit and misaddressed frames included
   * - 028
     - COUNT_UNKNOWN
     - RO
     - unknown ordered sets and code violations received between frames
   * - 02C
     - COUNT_RX_FRAMES
     - RO
     - good frames, counted when the notice is raised
   * - 030
     - COUNT_TX_FRAMES
     - RO
     - frames sent, counted at the EOF
   * - 040 to 04C
     - ALPA_MAP0 to ALPA_MAP3
     - RO
     - LISA bitmap words 0 to 3
   * - 050 to 0CC
     - LOOP_MAP0 to LOOP_MAP31
     - RO
     - LILP payload words 1 to 32
   * - 800 to BFF
     - exchange window
     - RW
     - entry e, word w at 800 + 8e + 4w
   * - C00 to FFF
     - login window
     - RW
     - entry n, word w at C00 + 8n + 4w

Other addresses, and the bits of a register that are not listed, read 0 and
ignore writes. The four counters wrap at 2^32. STATUS[2:0] reports
INITIALIZING, MONITORING, ARBITRATING, ARB_WON, OPEN, OPENED, XMITTED_CLOSE and
RCVD_CLOSE as 0 to 7.

STATUS[23:16] keeps the own AL_PA of the previous initialization until the new
one ends, and then shows the new one, or 00 if nothing was claimed. ALPA_MAP k
holds bitmap word k of the last good LISA frame as the engine forwarded it or,
in the loop master, as it returned. What a start of an initialization clears,
and when, is given in *fcal_port plan*, section Loop initialization, and what a
disable clears in its section Loop port state machine.

Exchange and login windows
--------------------------

Word 0 of an entry is its low word and word 1 its high word.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Entry
     - Word
     - Fields
   * - exchange
     - low
     - [31:16] rx_id, [15:0] seq_cnt
   * - exchange
     - high
     - [31] valid, [30:24] dest (login index 0 to 127), [23:0] rel_offset
   * - login
     - low
     - [31] valid, [30:8] reserved (read as written), [7:0] al_pa
   * - login
     - high
     - reserved, read as written

An exchange entry is read and written in the active-exchange cache when it is
cached, and in the table otherwise, so a register access always sees the entry
as the engine last left it. A window access never brings an entry into the
cache. Login entries are always read and written in the table.

Each entry is 64 bits and is seen whole by the host. The rules are the same in
both windows:

* A write of the low word only loads the holding register, which is shared by
  the two windows and tagged with the window and the entry. It changes nothing
  in the table or the cache on its own.
* A write of the high word of the entry named by the tag writes both words
  together, the low word from the holding register. The holding register
  keeps its value, so a second high-word write of that entry writes the same
  low word again. A high-word write of any other entry writes only its high
  word and leaves its low word unchanged.
* A read of the low word captures both words of the entry in one step and
  returns the low word. A read of the high word of the same entry that comes
  next returns the captured high word. Any other register access in between
  clears the capture, and a high-word read then reads afresh.


Loop initialization frames
==========================

Every init frame has a SOFi3, the header below, a payload, the CRC and an EOFt.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - R_CTL
     - 22
   * - D_ID, S_ID
     - 000000
   * - CS_CTL, DF_CTL, SEQ_ID
     - 00
   * - TYPE
     - 01
   * - F_CTL
     - 380000
   * - SEQ_CNT
     - 0000
   * - OX_ID, RX_ID
     - FFFF
   * - PARAMETER
     - 000000, then the initialization mark (one byte)

The initialization mark tells the frames of an abandoned initialization from
the present one's. The engine gives its own frames (its LISM, and the frames
it sends as loop master) the mark of its present initialization, never 00,
and forwards every frame with the mark that it arrived with. The engine reads
the mark only of a LISM with its own port name and of a frame that returns to
it as loop master. There it takes the present mark or 00 as present, so that
ports that keep no mark and forward with 00 still work with it. When the mark
changes is given in the plan (Loop initialization, Marks).

The first payload word is the frame's code.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Frame
     - Code
     - Payload words after the code
   * - LISM
     - 11010000
     - port name high word, port name low word (2)
   * - LIFA
     - 11020000
     - 128-bit AL_PA bitmap (4)
   * - LIPA
     - 11030000
     - bitmap (4)
   * - LIHA
     - 11040000
     - bitmap (4)
   * - LISA
     - 11050000
     - bitmap (4)
   * - LIRP
     - 11060000
     - 128 bytes, the offset byte and then the AL_PAs (32)
   * - LILP
     - 11070000
     - 128 bytes as in LIRP (32)

AL_PA bitmap
   Bitmap bit n (n = 0 to 127) is bit (31 - n mod 32) of bitmap word n div 32.
   Bit 0 is reserved, sent as 0 and ignored. Bit i+1 stands for the valid AL_PA
   of index i. For example AL_PA 00 is bit 1, which is bit 30 of word 0, and
   AL_PA EF is bit 127, which is bit 0 of word 3.

Position map
   The 128 bytes of LIRP and LILP are sent in transmission order, so byte p is
   bits [31 - 8 (p mod 4) : 24 - 8 (p mod 4)] of payload word 1 + p div 4.
   Byte 0 is the offset.

The sequence and the claiming rules are given in *fcal_port plan*, section Loop
initialization.


Ordering and contention
=======================

Where requests meet on one address or resource, you see these outcomes.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - A register access to an exchange entry that the engine holds in its
       cache
     - Served from the cache entry. A write marks it dirty, so a later
       write-back carries it.
   * - A register access while the engine fetches, updates or evicts the same
       entry
     - The engine finishes its work on the entry first. The register access
       then finds the entry where it was left, in the cache or in the table.
   * - A receive update, a transmit resolve and a register window access
       waiting together
     - The receive update is served first, then the transmit resolve, then
       the register access. A transmit resolve passed over once goes before
       the next receive update, and a register access that has waited 8 core
       cycles goes before both. Each is served on the whole 64-bit entry and
       sees the result of the one before.
   * - An engine update between your low-word and high-word reads
     - The high-word read returns the captured word, so the two words are from
       one moment.
   * - A low-word write followed by a high-word write of another entry
     - The high word is written, and that entry's low word is left unchanged.
   * - A release with reads in flight
     - Reads are served in request order, and the buffer is freed after the
       last beat of the releasing request.
   * - A read of a buffer while the framer writes it
     - The buffer's contents as they are (see Release). A beat that would meet
       the framer's write of the same address is read later, within the
       bound given in Read requests and data.
   * - An event and a write of 1 to the same IRQ_STATUS bit in one cycle
     - The bit stays set.
   * - A counter read in the cycle it increments
     - Returns the value before or after the increment.
   * - CONTROL.init written with 1 and LIP received together, or within a
       few cycles of each other
     - In the same cycle, one initialization starts. Whether IRQ_STATUS
       bit 2 is set is given in *fcal_port plan*, section Loop initialization.
   * - LIP received, CONTROL.init written or CONTROL.enable set while the
       engine has committed to a frame or is sending it
     - The frame is sent whole before the first LIP, as given in *fcal_port
       plan*, section Loop initialization. The queued commands are sent after
       initialization, in order.
   * - CONTROL.enable cleared, CONTROL.init written or a restarting LIP
       received while an init frame is being sent
     - The init frame is sent whole, as given in *fcal_port plan*, section
       Loop initialization.
   * - CONTROL.enable set again while a disable waits for an EOF
     - The disable is cancelled and an initialization starts, as given in
       *fcal_port plan*, section Loop port state machine.
   * - CLS received while a frame is being sent
     - The frame finishes, and the engine then sends CLS and returns to
       monitoring.
   * - CLS received after the engine has sent its CLS
     - The circuit ends. That CLS is neither answered nor repeated.
   * - A partner frame that arrives after the engine has sent CLS
     - Received on the circuit's credit, which is kept until the state
       machine returns to MONITORING.
   * - OPN for the engine while it arbitrates
     - The engine enters OPENED, and arbitrates again after that circuit has
       closed, once the fairness window allows it.
   * - CONTROL.enable cleared while a frame is being sent
     - The frame finishes, and the circuit is abandoned without a CLS.
