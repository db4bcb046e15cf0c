================
Protocol models
================

Two parts of fcal_port keep protocol state that other parts read and write
later: the loop circuit between the engine and its link partners (arbitration,
OPN, CLS and BB_Credit), and the exchange cache with its table and the register
port. Each is checked in a Murphi model before its RTL is written. The models
are in ``model/`` and are checked with rumur (Debian package ``rumur``).


Running the models
==================

``make model`` translates each model with ``rumur --threads 2``, compiles the
result with ``cc -O2 -mcx16``, runs it with a time-out of 300 s and fails when
a model reports an error, does not print ``No error found``, crashes or runs
out of time. The runs print their progress, and the full output is kept in
``build/model/loop_circuit.log``, ``build/model/loop_circuit_wide.log`` and
``build/model/exchange_cache.log``.
``make model`` is not part of CI.

``make model-faults`` checks that the models can fail. For each fault switch it
copies the model into ``build/model/faults/`` with that one switch set to
``true``, runs it, and fails unless the run stops with the error that the
switch must cause. The switches are constants at the top of each model and are
``false`` in the committed models.

Deadlock detection is off in every run (``--deadlock-detection off``), because
a finished model stutters. Progress is checked instead with rumur's
``liveness`` properties: from every reachable state, a state in which all the
work is done must be reachable.


Loop circuit model
==================

``model/loop_circuit.m`` is a loop of three ports: the engine (port 0) and two
link partners. Partner 1 has a higher-priority AL_PA than the engine and
partner 2 a lower one. Link p carries words from port p to port p+1, so a
frame from partner 1 to the engine passes through partner 2. The words are
IDLE, ARB(x), OPN(y,x), CLS, R_RDY and FRAME, and a frame (SOF to EOF) is one
word that carries its destination, its source and a sequence number.

Each link is a FIFO of at most two words. Fill words (IDLE and ARB) form a
stream. The last fill word on a link stays there as the word that is repeated,
a new fill word replaces a fill word at the tail, and a fill word is deleted
when the link is full, as an elasticity buffer may do. Other words are never
lost or reordered.

The engine follows the sections "Loop port state machine" and "Buffer-to-buffer credit" of *fcal_port plan*. Its
behaviour in a circuit is one rule per core cycle, in which it takes the
received word (if any) and makes its transmit decision with the credit of that
same cycle, R_RDY included. The decision at a frame boundary is:

#. Send an owed R_RDY (free buffers greater than promised), or, when the model
   chooses, first the frame decision below.
#. Send the head frame when its destination is the partner, its payload is
   complete and the credit is above 0.
#. Wait (send IDLE) when the head command's destination is the partner, with
   or without its payload.
#. In OPEN, send CLS when the queue is empty or the head command is for
   another port. In OPENED, wait for the partner's CLS.

A received CLS in OPEN or OPENED is answered with CLS in the same cycle and
the engine returns to MONITORING. A CLS received in XMITTED_CLOSE ends the
circuit without an answer. Transmit credit and promised are set to 0 when a
circuit opens and are discarded on the return to MONITORING, so frames and
R_RDYs that cross the engine's CLS are still counted in XMITTED_CLOSE.

The partners are FC-AL ports with the same credit rules. Partner 1 can
arbitrate, open the engine and send it frames, and it answers an OPN from the
engine. Partner 2 only answers. A partner sends an owed R_RDY before any other
word except CLS; the host's release of buffers at any time already gives the
R_RDY any delay. An opening partner may close at any time. Whether an answering
partner may close first is chosen at the start and then fixed, so the model
contains partners that close first (which gives CLS crossing CLS) and partners
that never do (which keeps the engine in a circuit until it closes it).

A received word that a state does not expect stops the run with an error. The
error rules are: an OPN inside a circuit, an R_RDY, frame or CLS before the
engine's own OPN, a frame for a port outside a circuit, a frame in a circuit
that is not from the circuit partner, and a port's own ARB received while it is
not arbitrating.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Constant
     - Value
     - Meaning
   * - ``DEPTH``
     - 2
     - words per link
   * - ``COMMANDS``
     - 2
     - frames queued at the engine, to partners 1 and 2 in any order and mix
   * - ``PARTNER_FRAMES``
     - 1
     - frames partner 1 has for the engine (0 or 1)
   * - ``ENGINE_BUFFERS``
     - 3
     - receive buffers of the engine
   * - ``PARTNER_BUFFERS``
     - 1
     - receive buffers of partner 1 (partner 2 has one)

``make model`` also checks a second size, ``loop_circuit_wide``, in which
partner 1 has two buffers and no frames of its own (``PARTNER_BUFFERS`` = 2,
``PARTNER_FRAMES`` = 0). Only with two partner buffers can an R_RDY arrive in
the cycle of a SOF while the engine already holds credit, so that the R_RDY is
not the credit for that SOF.

Every run starts with all receive buffers full, as a previous circuit may leave
them. Because the host can release a buffer before anything else happens, these
starts also cover every start with fewer full buffers. The start states cover 1
or 2 engine commands with every choice of destinations, 0 or 1 partner frame,
and answering partners that do or do not close first.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - ownership
     - A frame is sent only with credit above 0, and it must arrive with
       promised above 0 and a free buffer (``frame arrived without credit``,
       ``frame arrived with no free buffer``). The invariants ``promised never
       exceeds free buffers`` and ``transmit credit never exceeds the partner's
       buffers`` hold in every state, and in OPEN and OPENED the credit count
       equals a shadow count of R_RDYs received less frames sent (``transmit
       credit matches R_RDYs received less frames sent``).
   * - data and order
     - No queued command is passed over (``every command ahead of the head has
       been sent``). Each engine frame reaches the port it was sent to exactly
       once and after every earlier frame (``engine frame duplicated or
       misdelivered``, ``engine frame overtook an earlier one``). Partner frames
       reach the engine in order.
   * - no deadlock, circuits close
     - Liveness ``the loop returns to idle with every frame delivered``: every
       frame is delivered, every port is back in MONITORING and the links hold
       only fill words.

What it leaves out
------------------

The model has no loop initialization or LIP, no access fairness window (the
engine runs as with ``CONTROL.fairness`` = 0), no elasticity insertion of IDLE,
no OPN(yy) replicate, no bad frames and no MRK. A frame is one word, so a CLS
never arrives during a frame, and RCVD_CLOSE and "finish the frame being sent"
are not exercised. The transmit ring and the header resolve are reduced to a
flag per command that says its payload is complete.

Partner 1 with 2 frames and 2 buffers together was cut, because its liveness
proof does not finish in 5 minutes. An earlier version of the model (without
the shadow credit and command checks) was run once at that size and explored
about 16.3 million states without a safety error. Its liveness proof was
stopped after 10 minutes, so that size is unchecked for progress. The same
earlier version with three words per link explored 15.1 million states in
5 minutes without an error and did not finish. The committed model has not
been run at either size.


Exchange cache model
====================

``model/exchange_cache.m`` is cycle-accurate. One rule is a core clock edge
and advances the exchange engine, the register port and table_access together.
The engine's requests and the host's register accesses arrive between clock
edges.

The exchange table has three entries of two words each, and the cache has two
entries. A word's value is a small version number, and a new value is the
lowest number that no copy of that word holds, so two equal values always come
from the same write. A ghost copy holds the current value of each entry, and is
updated at the point where each write takes effect.

The engine has a transmit channel and a receive channel with one request each,
and serves the receive request first. A request updates the low word of an
entry and, when the model chooses, its high word too. On a hit the update is
made in the cache in one cycle. On a miss the engine takes the round-robin
victim, writes back its two words if it is dirty, reads the two words of the
new entry, installs it clean, and makes the update in the next cycle.

The register port takes one access at a time: a write of the low word (into
the holding register), a write of the high word, a read of the low word (which
captures both words) and a read of the high word (from the capture register
when it directly follows the low read of the same entry). A lookup of a busy
entry waits and looks again. A hit is served from the cache in one cycle, and a
miss goes to the table.

table_access gives port 0 (writes) and port 1 (reads) one request each per
cycle, the engine first. The second word of a two-word write, and the second
read of a register low-word read, are reserved for the next cycle. A read of
the word being written in the same cycle is held for one cycle. Read data
reaches its requester in the next cycle. In any cycle, the model may also hold
back either requester's table request (other than a reserved one), so the
result does not depend on one pipeline latency.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Constant
     - Value
     - Meaning
   * - ``EXCHANGES``
     - 3
     - table entries
   * - ``ENTRIES``
     - 2
     - cache entries
   * - ``ENGINE_REQUESTS``
     - 2
     - engine requests in a run
   * - ``HOST_ACCESSES``
     - 4
     - register accesses in a run, any mix
   * - ``LAST_VALUE``
     - 4
     - largest version number of a word

The run starts with exchanges 0 and 1 in the cache, each clean or dirty, so
that the first miss evicts.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - ownership
     - Three invariants hold in every state: ``one cache entry per exchange``,
       ``the cache holds the current value of a cached entry`` and ``the table
       holds the current value of a clean or uncached entry`` (except between
       the two words of a register write). A lost host write shows up here.
   * - data
     - A register read of a cached entry returns the current value. A read
       that goes to the table returns the value at its start or at its end,
       and both words of a 64-bit read come from the same value (``register
       read returns half old and half new``). The engine updates only a
       current copy (``engine works on a stale copy``).
   * - order
     - Every write, engine or host, takes effect at one point, and each later
       read is compared with the value after that point, so a write that lands
       after a later one is caught by the ownership and data checks.
   * - deadlock
     - Liveness ``every request and access completes``.

What it leaves out
------------------

The model has no login table, so the loop port's login reads and their
round-robin arbitration with the register port are not checked. The register
crossing between reg_clk and core_clk, the 64-cycle acknowledge bound and the
resets are left out. Field contents (the valid bit, the status bits of a
receive update) are not modelled, and only the fact that a request writes one
or both words is kept.


Decisions
=========

These choices were made while writing the models. The RTL follows them, or
the model is changed first.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Decision
   * - close at a frame boundary
     - A head command for the partner keeps the circuit open whether or not
       its payload is complete. The circuit closes only when the queue is empty
       or the head command is for another port. The link therefore needs the
       head command's destination as soon as its header is resolved, before
       its payload is complete.
   * - end of credit
     - Transmit credit and promised are discarded when the LPSM returns to
       MONITORING, not when CLS is sent, so a frame that crosses the engine's
       CLS is received with its credit.
   * - start of credit
     - Both counts start at 0 at every OPN sent or received.
   * - R_RDY and SOF in one cycle
     - The count is count + R_RDY - SOF and the send decision uses count +
       R_RDY.
   * - CLS in XMITTED_CLOSE
     - Not answered.
   * - own ARB outside ARBITRATING
     - The specification gives no rule. The model treats it as an error, and no
       run reached it.
   * - bad frames
     - Not modelled. Every frame whose SOF is received in a circuit, good or
       bad, must lower promised, or the engine's promised stays above the
       partner's credit for the rest of the circuit.
   * - busy
     - The exchange being fetched is busy from the engine's miss decision, and
       the victim from that decision until the second word of its write-back
       is written.
   * - fetch lock
     - The engine makes no miss decision for an exchange while the register
       port has a table access of that exchange in flight (from its lookup to
       its last table read or write). This rule is not in the specification.
   * - same-cycle order
     - In a clock edge the engine acts first, and the register port sees the
       busy state that the engine set in that cycle.

Rules found redundant
---------------------

With the fetch lock in place, each of these rules was removed alone in one
run of the exchange cache model, and all checks still passed. The rules stay
in the model and in the specification, because the login table has another
reader (the loop port) that is not modelled.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Switch (rule removed)
     - States
     - Result
   * - ``BUG_NO_COLLISION_HOLD`` (same-word read hold)
     - 5,624,948
     - no error
   * - ``BUG_SPLIT_WRITE`` (two-word write in consecutive cycles)
     - 5,626,896
     - no error
   * - ``BUG_SPLIT_MISS_READ`` (register read pair in consecutive cycles)
     - 5,827,011
     - no error
   * - ``BUG_WRITEBACK_SNAPSHOT`` (write-back data taken at the miss decision)
     - 5,624,948
     - no error

These runs were safety-only runs with the liveness property removed.


Results
=======

The figures below come from one ``make model`` run of the committed models,
with two threads each, and the times are those that the verifiers report.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 15 20

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - loop_circuit
     - 2,828,482
     - 14,810,687
     - 162 s
     - no error, liveness proved
   * - loop_circuit_wide
     - 722,257
     - 3,721,628
     - 27 s
     - no error, liveness proved
   * - exchange_cache
     - 5,624,948
     - 26,483,544
     - 173 s
     - no error, liveness proved

The fault runs of one ``make model-faults`` run stop as follows. The state
count is the number explored up to the error (for a liveness error, the whole
space), and it varies a little from run to run with two threads.

.. list-table::
   :header-rows: 1
   :widths: 26 30 30 14

   * - Switch
     - Rule broken
     - Error
     - States
   * - ``BUG_OPEN_ALL_BUFFERS``
     - R_RDYs at open counted from all buffers, full ones included
     - ``promised never exceeds free buffers``
     - 7,536
   * - ``BUG_KEEP_CREDIT``
     - transmit credit kept from the previous circuit
     - ``transmit credit matches R_RDYs received less frames sent``
     - 938,342
   * - ``BUG_PROMISED_AT_CLS``
     - promised cleared when the engine sends CLS
     - ``frame arrived without credit``
     - 289,619
   * - ``BUG_HANDOVER_POP``
     - hand-over drops the head command
     - ``every command ahead of the head has been sent``
     - 91,056
   * - ``BUG_CLS_CROSSING``
     - CLS in XMITTED_CLOSE answered with CLS
     - ``CLS before the engine's OPN``
     - 1,592,055
   * - ``BUG_CREDIT_SAME_CYCLE`` (run at the ``loop_circuit_wide`` size)
     - SOF wins over an R_RDY of the same cycle
     - ``transmit credit matches R_RDYs received less frames sent``
     - 31,589
   * - ``BUG_NO_BUSY``
     - register access ignores busy
     - ``the table holds the current value of a clean or uncached entry``
     - 77,841
   * - ``BUG_NO_FETCH_LOCK``
     - engine fetches during a register table access of that entry
     - ``the cache holds the current value of a cached entry``
     - 399,508
   * - ``BUG_NO_CAPTURE``
     - high word read afresh after the low word read
     - ``register read returns half old and half new``
     - 54,914
   * - ``BUG_LOCK_AFTER_BUSY``
     - engine waits for the register port after its miss decision
     - liveness ``every request and access completes``
     - 5,624,948


Counterexamples
===============

Each scenario below is the shortest trace that the model printed for the named
switch, or for the rule that the specification lacks, and each is a testbench
case. Partner 1 is the higher-priority port after the engine on the loop, and
partner 2 the one before it.

Loop circuit
------------

**Open with every buffer full** (``BUG_OPEN_ALL_BUFFERS``)

#. All three engine receive buffers hold frames from an earlier circuit.
#. The payload of a command to partner 1 completes. The engine arbitrates,
   wins and sends OPN to partner 1 with promised at 0.
#. The engine must send no R_RDY. The faulty engine sends one at once, and
   promised (1) exceeds the free buffers (0).
#. Check in the testbench that the first R_RDY of the circuit follows the
   host's first release, and that each further release gives exactly one.

**Credit left from the previous circuit** (``BUG_KEEP_CREDIT``)

#. All engine buffers are full. Partner 1 arbitrates, wins and opens the
   engine, which enters OPENED with no command ready.
#. Partner 1 sends one R_RDY. The engine's credit becomes 1.
#. Partner 1 sends CLS without having sent a frame. The engine answers CLS and
   returns to MONITORING.
#. The payload of a command to partner 1 completes. The engine wins
   arbitration and opens partner 1 again.
#. The engine must open with credit 0 and wait for a new R_RDY. The faulty
   engine opens with the old credit of 1, which the shadow count catches at
   once. Without the shadow count, the engine would send the frame and partner
   1 would receive it with no R_RDY sent in this circuit (the run of an
   earlier version of the model stopped there with ``frame arrived without
   credit``).

**Frame crossing the engine's CLS** (``BUG_PROMISED_AT_CLS``)

#. The engine's host releases one buffer and partner 1's host releases its
   buffer.
#. The engine opens partner 1 for its only command, and sends one R_RDY.
   Partner 1 sends one R_RDY.
#. The engine sends its frame. Partner 1 sends its frame to the engine.
#. The engine has no further command for partner 1 and sends CLS
   (XMITTED_CLOSE) while partner 1's frame is on the loop.
#. The frame arrives in XMITTED_CLOSE and must be received into the promised
   buffer and noticed. The faulty engine has cleared promised and takes it as
   a frame without credit.

**Hand-over** (``BUG_HANDOVER_POP``)

#. The engine has two commands, the first to partner 1 and the second to
   partner 2. Partner 1's host releases its buffer.
#. The engine opens partner 1, receives its R_RDY and sends the first frame.
#. The head command is now for partner 2, so the engine sends CLS.
#. The second command must stay at the head. The engine arbitrates again,
   opens partner 2, waits for its R_RDY and sends the second frame. The faulty
   engine drops the command at the CLS.

**CLS answered in XMITTED_CLOSE** (``BUG_CLS_CROSSING``)

#. The engine opens partner 1, receives its R_RDY, sends its frame and, with
   the next command for partner 2, sends CLS.
#. Partner 1 answers CLS and returns to MONITORING.
#. The engine receives that CLS in XMITTED_CLOSE and must return to MONITORING
   without sending anything. The faulty engine sends a second CLS.
#. The stray CLS is repeated by both partners, and reaches the engine after it
   has won its next arbitration and before it has sent OPN.
#. Check in the testbench, with both a partner that answers CLS and one that
   closes in the same cycle as the engine, that exactly one CLS leaves the
   engine per circuit.

**R_RDY in the cycle of a SOF** (``BUG_CREDIT_SAME_CYCLE``)

#. Partner 1's host releases both of its buffers. The engine has two commands
   for partner 1.
#. The engine wins arbitration and opens partner 1. Partner 1 sends two
   R_RDYs.
#. The engine receives the first R_RDY (credit 1) and sends the first frame
   in the cycle in which the second R_RDY arrives.
#. The credit must stay at 1 and the second frame must follow without waiting.
   The faulty counter ends at 0, and one credit is lost for the rest of the
   circuit.
#. Repeat the case with the R_RDY arriving in the decision cycle at credit 0,
   where that R_RDY is the credit for the SOF and the frame must go out in
   that cycle.

The lost credit is not a deadlock in the model, because the partner's host
releases the received frame and the partner then sends a new R_RDY. It shows
up only in the shadow count, which the testbench keeps too.

Exchange cache
--------------

**Register write during the victim's write-back** (``BUG_NO_BUSY``)

#. Exchange 0 is in cache entry 0 and dirty, and the table still holds its
   old value.
#. A transmit resolve for exchange 2 misses, and entry 0 is the victim. The
   engine writes back its low word, then its high word in the next cycle.
#. In the cycle of the second write, the host writes the high word of
   exchange 0. The access must wait for the write-back to finish and then go
   to the table. The faulty design writes it into the cache entry, which is
   dropped at the end of the write-back, and the host's write is lost.

**Register write miss during a fetch** (rule not in the specification,
``BUG_NO_FETCH_LOCK``)

#. Exchanges 0 and 1 are cached, and nothing is held for a low word.
#. The host writes the high word of exchange 2. The lookup misses, exchange 2
   is not busy, and the register port's table write waits for three cycles.
#. A transmit resolve for exchange 2 arrives. The engine misses, evicts the
   clean entry 0, and reads words 4 and 5 of the table.
#. The register port writes word 5 in the cycle in which the engine installs
   the old value of exchange 2.
#. The cache holds the old high word and the table the host's. Register reads
   hit the cache and return the old word, and the next write-back overwrites
   the host's write.

**64-bit read across an engine update** (``BUG_NO_CAPTURE``)

#. Exchange 0 is cached and clean. The host reads its low word.
#. A transmit resolve for exchange 0 updates both words in the cache.
#. The host reads the high word of exchange 0. It must get the high word
   captured with the low word. Read afresh, it gives a 64-bit value made of
   the old low word and the new high word.

**Engine waits for the register port after its miss decision**
(``BUG_LOCK_AFTER_BUSY``)

#. A transmit resolve for exchange 2 misses and the engine marks exchange 2
   busy.
#. The host reads the high word of exchange 2. The register port waits
   because exchange 2 is busy.
#. The faulty engine waits, before its first fetch read, for the register
   access of exchange 2 to finish. Neither can go on. The fetch lock must be
   checked before the miss decision, while the register port's access is
   still in flight in the table.
