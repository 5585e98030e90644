Protocols
=========

Two protocols of the board carry ordering and replay rules as their main
job: the UDP register protocol between the hosts and ``eth_clk``, and the
request pipeline of the SDRAM controller in ``sdram_clk``. Both are
model-checked in Murphi (``formal/``) before their RTL is written, and this
chapter gives the rules that the models check. Run records are in
``runs/murphi.md``.

Register protocol
-----------------

The session unit serves the register protocol in ``eth_clk``. It takes the
datagrams sent to UDP port 0x4C41 from the UDP stack, handles one message
at a time, and sends its replies as client 1 of the stack and the status
datagrams of a clock loss as client 0. A reply goes to the Ethernet source
address of the message it answers, so neither kind of datagram waits for
ARP (Ethernet manual, section Clients). The operations inside a request,
their encoding and the outcome of each access are given in the interface
manual, section Register protocol.

Sessions
~~~~~~~~

A session belongs to one host, identified by its IP address and UDP port
(the key). It is opened by an ``OPEN`` message that proposes the first
sequence number. The board answers every ``OPEN`` that it can serve with a
new session ID of its own choice, taken from a 32-bit counter that advances
at every ID issued. Every request carries the session ID and a 32-bit
sequence number.

Each key has at most one session table entry, with these fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Contents
   * - current ID, expected number
     - the session in force, and the sequence number it executes next
   * - reply cache
     - the reply to the last executed request of the current session
   * - pending ID, first number
     - the newest ``OPEN`` answered for this key, not yet used by a request
   * - idle time
     - seconds since the last ``OPEN`` of the key or the last request with
       the current ID
   * - host MAC
     - Ethernet source address of the newest frame of the key that was an
       ``OPEN`` or carried the current or pending ID

An ``OPEN`` only writes the pending ID and its first number. The current
session, its expected number and its reply cache stay in force until a
request arrives that carries the pending ID. That request makes the pending
ID current, sets the expected number to the first number, empties the reply
cache, and is then handled like any other request. A later ``OPEN`` replaces
the pending ID, so an ID that was answered but never used is forgotten.

Board rules
~~~~~~~~~~~

A request whose ID is neither current nor pending for its key gets
``NO_SESSION`` and is not executed. A request with the current ID is
handled by its sequence number:

.. list-table::
   :header-rows: 1

   * - Sequence number
     - Action
     - Reply
   * - equal to the expected number
     - execute, store the reply in the cache, advance the expected number
     - ``REPLY``
   * - equal to the number of the cached reply
     - none (the request is a repeat)
     - the cached ``REPLY``, unchanged
   * - any other
     - none
     - ``OUT_OF_SEQUENCE`` with the expected number

A request executes as a whole. Writes, FIFO pops and flash commands
therefore run exactly once and in the order of the sequence numbers, however
the network loses, copies or reorders the messages.

A request at the expected number is refused whole when its reply would not
fit one UDP payload of 1,472 bytes, or when it holds an unknown operation
code or a write without its data word. Nothing of it executes, but it is
answered and cached like an executed request and counted in
``SESSION_REFUSED``, so it uses up its sequence number and a copy of it
gets the same refusal.

A ``CLOSE`` with the current ID of its key frees the entry. A ``CLOSE``
with the pending ID forgets the pending ID, and frees the entry if it holds
no current session. Any other ``CLOSE`` changes nothing. Every ``CLOSE`` is
answered with ``CLOSE_REPLY``.

Session table
~~~~~~~~~~~~~

The table has four entries. Each entry costs one status datagram after a
clock loss. The first leaves about 2.95 µs after a 5% frequency step and
each further one 0.736 µs later (Ethernet manual, section Clock loss), so
the 10 µs of the specification allow at most 10 datagrams, and the last of
four leaves by 2.95 + 3 × 0.736 = 5.16 µs. Each entry has a reply cache of 512
words in block RAM, of which a reply uses at most 368.

An ``OPEN`` from a key without an entry takes the first of these that
exists:

1. a free entry
2. an entry that holds only a pending ID
3. the lowest-numbered entry whose current session has been idle for at
   least ``SESSION_IDLE_LIMIT`` seconds, which evicts that session

When none exists the table is full. The ``OPEN`` is then answered with
status 1 and session ID zero, and the table does not change.

A session whose entry is evicted or emptied by ``eth_rst`` may have executed
a request whose reply was lost. The board therefore keeps an ID floor. An
eviction raises the floor to the evicted ID plus one unless the floor is
already above it, and ``eth_rst`` raises it to the next ID to be issued. The
floor is also kept at most 2^31 IDs behind the counter. ``NO_SESSION``
carries status 0 when the request's ID lies from the floor up to the last
ID issued, and status 1 otherwise. Status 0 means that no session that held
the ID has been lost, so an outstanding request that gets it has not run.
Status 1 means that the outcome of the request is unknown.

The ID counter starts at 1 when the FPGA is configured, skips 0 when it
wraps, and is not cleared by ``eth_rst``. An ID is thus issued again only
2^32 − 1 IDs later.

Every way of freeing an entry keeps each operation from running twice:

* A ``CLOSE`` frees only the session whose ID it carries. A host closes
  only when it has no request outstanding, so no reply that it still needs
  is lost. A late ``CLOSE`` of an earlier session finds another ID in the
  entry and changes nothing.
* An eviction or ``eth_rst`` can lose a cached reply. A retransmission of
  that request gets ``NO_SESSION`` with status 1, and its ID never becomes
  current again because IDs are not reused. The host settles the outcome
  from the board's state instead of sending the request again.
* An entry with only a pending ID has run nothing, so taking it loses no
  reply. Its host's first request gets ``NO_SESSION`` with status 0, and the
  host opens again.
* Idle time alone frees nothing. A session is evicted only for an ``OPEN``
  of another key that finds no other room.

Board reset
~~~~~~~~~~~

``eth_rst`` empties the table, clears the session counters, returns
``SESSION_IDLE_LIMIT`` to 60 and raises the floor. It keeps the ID counter.
A request under execution is abandoned without a reply. Its operations
before the reset have run, and a retransmission gets ``NO_SESSION`` with
status 1. A reconfiguration of the FPGA restarts the counter and the floor
at 1, so an ID issued before it and below the new counter gets status 0.
The rules of this chapter hold across a reconfiguration only for hosts
that open new sessions after it.

Sequence numbers and IDs are compared only for equality, modulo 2^32, and
the expected number runs on from 0xFFFFFFFF to 0. A late copy could be
taken for a current message only if it outlived 2^32 requests of its
session, or 2^32 − 1 ``OPEN`` messages, which take at least 48 minutes at
the line rate of minimum-size frames (1.49 million per second). An ID more
than 2^31 IDs old gets status 1, which is the safe side.

Host rules
~~~~~~~~~~

A host keeps at most one request outstanding per session and sends the next
one only after the reply to the last. On a time-out it sends the same
message again, unchanged. It uses the first ``OPEN_REPLY`` that carries the
token of its newest ``OPEN`` and ignores every other ``OPEN_REPLY``. An
``OPEN_REPLY`` with status 1 means that the table is full, and the host
tries again later with a new token. A ``REPLY`` counts only if its session
ID and sequence number are those of the outstanding request.

A ``NO_SESSION`` with status 0 for the outstanding request means that its ID
never became current, so the request has not run. The host then sends a
new ``OPEN`` whose first number is that of the outstanding request, and
sends the request again under the new ID. A ``NO_SESSION`` with status 1
means that the session was lost with its reply cache. The host reads the
board's state to find out whether the request ran, and then opens a new
session for the requests that follow or for this one. An
``OUT_OF_SEQUENCE`` for the outstanding request cannot occur under these
rules and is a host error.

When the last reply of a session has arrived, the host sends ``CLOSE`` with
the session ID, repeats it on a time-out, and takes the first
``CLOSE_REPLY`` with that ID, of either status, as the end of the session.
Every other message is a late copy and is dropped.

Message formats
~~~~~~~~~~~~~~~

Every message is one UDP payload of 32-bit big-endian words. Word 0 holds
the type in bits 31:24, a status in bits 23:16 (zero unless stated) and the
number of words that follow in bits 15:0.

.. list-table::
   :header-rows: 1

   * - Type
     - Message
     - Direction
     - Word 1
     - Word 2
     - Word 3 and on
   * - 0x01
     - ``OPEN``
     - host to board
     - token
     - first sequence number
     -
   * - 0x81
     - ``OPEN_REPLY``
     - board to host
     - token of the ``OPEN``
     - new session ID
     - word 3: first sequence number of the ``OPEN``
   * - 0x02
     - ``REQUEST``
     - host to board
     - session ID
     - sequence number
     - operations
   * - 0x82
     - ``REPLY``
     - board to host
     - session ID
     - sequence number
     - results
   * - 0x83
     - ``OUT_OF_SEQUENCE``
     - board to host
     - session ID
     - sequence number received
     - word 3: expected number
   * - 0x84
     - ``NO_SESSION``
     - board to host
     - session ID received
     - sequence number received
     -
   * - 0x03
     - ``CLOSE``
     - host to board
     - session ID
     -
     -
   * - 0x85
     - ``CLOSE_REPLY``
     - board to host
     - session ID of the ``CLOSE``
     -
     -
   * - 0x86
     - ``STATUS``
     - board to host
     - session ID
     - clock losses since ``eth_rst``, see Status datagrams
     - word 3: time of the loss in µs since ``eth_rst``

The token is chosen by the host and is new for every ``OPEN`` that it
starts. A retransmitted ``OPEN`` keeps its token. The status field of a
host message is ignored. The board sets these statuses:

.. list-table::
   :header-rows: 1

   * - Message
     - Status
     - Meaning
   * - ``OPEN_REPLY``
     - 1
     - the table is full, and the session ID is zero
   * - ``REPLY``
     - 1
     - refused whole, the reply would exceed 1,472 bytes, no results follow
   * - ``REPLY``
     - 2
     - refused whole, an unknown operation code or a write without its
       data word, no results follow
   * - ``NO_SESSION``
     - 1
     - the ID lies below the floor, and the outcome of the request is
       unknown
   * - ``CLOSE_REPLY``
     - 1
     - the ID was neither current nor pending, and nothing was closed
   * - ``STATUS``
     - bits 7:0 of ``BOARD_STATUS``
     - board status at the time the datagram was formed

A datagram is dropped without a reply, and counted in ``SESSION_DROPPED``,
when its length is not a multiple of 4 bytes or disagrees with the count in
word 0, when its type is not ``OPEN``, ``REQUEST`` or ``CLOSE``, when an
``OPEN`` is not 3 words long or a ``CLOSE`` not 2 words, or when a
``REQUEST`` is shorter than 3 words or longer than 511 words.

Status datagrams
~~~~~~~~~~~~~~~~

At each rising edge of ``clock_lost``, taken into ``eth_clk`` through a
synchronizer, the board sends one ``STATUS`` message to the key of every
table entry, with the entry's current ID or else its pending ID. Its
payload of 16 bytes fits a minimum-size frame. The frame goes to the
entry's host MAC, so a host that other hosts have pushed out of the ARP
cache gets its datagram as soon as the others. The stack sends client 0
ahead of every other client and cuts a frame in flight, so the datagrams
leave within the time derived under Session table. A loss during the
datagrams of the last one starts the round again. The datagrams are not
repeated, and a host that misses one reads ``BOARD_STATUS`` and
``LOSS_COUNT``. The crossing timestamp is not sent, because it lives in
``core_clk`` and the datagram must not wait for a crossing. The time of the
loss wraps after 71.6 minutes.

The loss count of ``STATUS`` counts a ``clock_lost`` that is high when
``eth_rst`` ends as one loss. After a power-up without the bunch clock the
first real loss therefore reports 2, while ``LOSS_COUNT`` reads 1.

Model of the register protocol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``formal/register_protocol.m`` models two hosts and the board. Each host runs
two sessions of two requests, and both hosts start every session at sequence
number 0, so numbers collide between hosts and between the sessions of one
host. Even requests pop a FIFO shared by both hosts and odd requests write a
register. The network holds up to five messages in any order, and may lose
one message and copy two over the whole run. A host times out only when no
copy of its outstanding message or of its reply is in flight. A message
that no rule above expects in the receiver's state raises an error, for
example a reply to a request not yet sent, or an ``OUT_OF_SEQUENCE`` for
the outstanding request.

The model checks that each host's operations execute exactly once and in
order, that every accepted reply carries the requesting host's own
operation and the data that its execution produced, that no state is stuck,
and that from every state both hosts can still finish.

A second configuration of the same model (``make session-model``) adds the
rules of the session table. Each host closes every session, the board may
once empty the whole table (a board reset) or evict one entry, at any
moment, and ``NO_SESSION`` carries the status of the floor. A host that
gets status 1 looks up whether its request ran, which stands for the read
of the board's state. The eviction may happen at any moment, so the check
covers every idle limit. To finish within five minutes this configuration
runs one request per session and one copy.

Neither configuration has the operations' contents beyond pop and write,
requests that carry several operations, a table smaller than the number of
hosts and a full table, 32-bit wrap of sequence numbers and IDs, a
reconfiguration, corrupted frames (dropped by the frame check, which is a
loss), status datagrams, or ARP. Session IDs and the floor are kept per key,
which differs from the board's single counter only in the values.

Findings of the register protocol model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each variant is selected by a constant in the model and reproduces the
counterexample listed. The unit testbench of the session unit runs each
case of the first four rows (``tb/unit/session_tb.sv``), and a board case
on the RGMII host model is still to come.

.. list-table::
   :header-rows: 1

   * - Variant
     - Counterexample found
     - Rule that removes it
   * - held open (no session ID, one session)
     - The network holds back a copy of the ``OPEN`` and a copy of request
       0 (a pop). Request 0 executes. The copy of the ``OPEN`` arrives,
       sets the expected number back to 0 and empties the cache, and the
       copy of request 0 pops the FIFO again.
     - session IDs, with the ``OPEN`` only pending
   * - no session ID
     - The host finishes one session and opens the next at sequence number
       0. A held copy of request 0 of the old session arrives after the new
       ``OPEN`` and executes again.
     - session IDs
   * - switch at open
     - A held copy of the ``OPEN`` arrives while the reply to request 1 is
       still in flight and makes its ID current at once. The held copy of
       request 1 then gets ``NO_SESSION``, the host opens again from
       number 1, and request 1 executes twice.
     - the current session stays in force until a request uses the new ID
   * - shared session (one entry for both hosts)
     - Host 1 executes requests 0 and 1, and the reply to 1 is lost. Host
       0 opens and uses the entry. Host 1 repeats request 1, gets
       ``NO_SESSION``, opens again from number 1, and request 1 executes
       twice.
     - one entry per IP address and port
   * - close any ID (reduced size)
     - Host 1 closes session 0, and a copy of its ``CLOSE`` is held back.
       Request 0 of the next session executes and its reply is lost. The
       held ``CLOSE`` arrives and frees the entry of the new session. The
       retransmitted request gets ``NO_SESSION`` with status 0, the host
       opens again from number 0, and the request executes twice.
     - a ``CLOSE`` frees only the session whose ID it carries
   * - no floor (reduced size)
     - Request 0 of host 1 executes, and the board resets before its reply
       arrives. A copy of the request then gets ``NO_SESSION`` with status
       0, the host opens again from number 0, and request 0 executes twice.
     - the floor, and status 1 for an ID below it
   * - reset restarts IDs (reduced size)
     - Host 1 runs request 0 under ID 0 and closes the session, and a copy
       of request 0 is held back. The board resets and issues ID 0 again
       for the next ``OPEN`` of the host. The held copy carries the pending
       ID, makes it current and executes again.
     - the ID counter is kept through ``eth_rst``

SDRAM request pipeline
----------------------

Requesters
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requester
     - Access
     - Source of requests
   * - refresh
     - ``REF`` after closing every bank
     - timer, one request every tREFI
   * - capture
     - one-word writes to consecutive ring addresses
     - capture FIFO from ``core_clk``, 80 M words/s
   * - host
     - one-word reads and writes, one request at a time
     - request and acknowledge handshake from ``eth_clk``
   * - weight loader
     - one-word reads of the library
     - loader, only while its FIFO to ``core_clk`` has a free word for
       every read in flight

A host write into the capture ring is refused with an error while capture
runs. The handshake from ``eth_clk`` accepts a host request no sooner than
four cycles after the previous one.

Pipeline
~~~~~~~~

The controller has two stages. Stage A chooses a requester, looks up its bank
in the bank table (open row and the timers of every bank, and the read-to-
write timer of the data bus) and decides the command that the request needs
next: ``ACT`` for a closed bank, ``PRE`` for a bank open on another row, or
the ``RD`` or ``WR`` itself. Stage B holds that command for one cycle on the
SDRAM pins, and the bank table is written with its effect at the end of that
cycle. A request leaves its queue when stage A passes its ``RD`` or ``WR``
to stage B.

The pipeline has one bypass and these stalls:

* Stage A looks up the bank table as it will stand after the command in stage
  B. Without this bypass a bank opened by stage B is seen closed and
  activated again.
* When the chosen request must wait for a timer, no command issues in that
  cycle, even if another request could go.
* A requester that issues ``PRE`` or ``ACT`` keeps the grant until its
  ``RD``, ``WR`` or ``REF`` enters stage B. Refresh also holds the grant
  from its precharge to its ``REF``.
* A host request waits until every capture word that was in the capture FIFO
  when it was accepted has entered stage B (the fence). It is counted by a
  counter loaded with the FIFO level at acceptance.

Read data reaches the controller's input register CL cycles after the
``RD`` is driven on the pins, and a tag shift register of the same length
routes it to the requester.

Priority
~~~~~~~~

Capture turns urgent when the FIFO holds ``URGENT`` words or more, and stays
urgent until the FIFO holds fewer than ``RELEASE`` words. Stage A takes the
first requester in this list that has a request, skipping a host request
that waits for its fence:

1. the requester that holds the grant
2. refresh
3. capture, while urgent
4. host
5. weight loader
6. capture, while not urgent

Once urgent, capture thus drains ``URGENT`` − ``RELEASE`` words in one
burst, and the bus turns from reads to writes once per burst. A single
threshold would let the loader take the bus back whenever the level falls
one word below ``URGENT``, and every few capture words would then cost a
read to write turnaround.

Requests on one address or bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Order
     - Outcome
   * - host read and capture write, one address
     - the fence puts every capture word accepted before the host request
       ahead of it
     - the host reads the last capture word accepted before its request,
       or a later one
   * - host access and capture, one bank, other rows
     - host first while capture is not urgent, then the grant is held
       until the host's column command
     - capture waits, and the FIFO absorbs the wait
   * - host write and loader read, one address
     - priority (host first unless the loader holds the grant)
     - free: the loader reads the old or the new word, and the library
       checksum shows the mixture
   * - host and loader, one bank, other rows
     - priority, then the grant is held
     - both complete (not in the model)
   * - loader read and capture write
     - capture first while urgent, write waits CL + 2 cycles after the
       last read
     - no shared address (library and ring are disjoint)
   * - refresh and any request
     - refresh first, after any grant in progress
     - the open rows are closed and opened again

Timing and sizes
~~~~~~~~~~~~~~~~

The device figures are assumed for a 256 Mbit x16 SDR SDRAM of the 166 MHz
grade at 160 MHz (6.25 ns), and must be checked against the chosen part's
data sheet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Device (assumed)
     - Cycles
     - Model
   * - tRCD
     - 18 ns
     - 3
     - 2
   * - tRP
     - 18 ns
     - 3
     - 2
   * - tRAS
     - 42 ns
     - 7
     - 3
   * - tWR
     - 12 ns
     - 2
     - 2
   * - tRFC
     - 60 ns
     - 10
     - 3
   * - CL
     -
     - 3
     - 2
   * - read to write on the data bus
     -
     - CL + 2 = 5
     - 4
   * - tREFI
     - 7.8 us
     - 1,248
     - 32
   * - ``URGENT``
     -
     - 64 words
     - 2 words
   * - ``RELEASE``
     -
     - 32 words
     - 1 word
   * - capture FIFO depth
     -
     - 1,022 words (511 pairs)
     - 10 words

The longest wait of capture begins when the FIFO is just below ``URGENT``
and the host takes the grant for another row of the capture bank. The
urgent state only keeps capture ahead of the host and the loader for
longer, so it lengthens no wait. Capture
then reopens its row and writes one word before a refresh falls due:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - host ``PRE`` after the last capture write (tWR)
     - 2
   * - host ``ACT`` and column command (tRP + tRCD)
     - 6
   * - capture ``PRE`` (rest of tRAS after the host ``ACT``)
     - 4
   * - capture ``ACT`` and one write (tRP + tRCD)
     - 6
   * - refresh ``PRE`` (rest of tRAS after the capture ``ACT``)
     - 4
   * - ``REF`` and tRFC (tRP + tRFC)
     - 13
   * - capture ``ACT`` and ``WR`` (tRCD)
     - 3
   * - total
     - 38

At most 20 words arrive in 38 cycles (one every two cycles, two back to
back at most) and one is written, so the FIFO must hold ``URGENT`` + 19 =
83 words, far below the FIFO's 1,022 words. The quiet cycles of the
controller and the timestamp records lengthen the wait, and the SDRAM unit
chapter gives that bound. Capture needs half of the cycles and refresh 1%,
so the FIFO drains between such waits. With the model's figures the same
chain is 21 cycles and bounds the depth at 11 words. The checker finds the
exact smallest depth of the model, 10 words (9 overflows), so the bound is
one word pessimistic.

Bus efficiency
~~~~~~~~~~~~~~

The efficiency is lowest while capture, a bin load and host block reads
run together. The loader then always has a read to issue, so capture
writes only while urgent, and the level swings between ``RELEASE`` and
``URGENT``. Capture brings a = 0.504 words per cycle (an entry of two words
every four cycles and a record of four words every 512 sample words). The
swing is H = ``URGENT`` − ``RELEASE`` = 32 words.

While capture is not urgent it writes nothing, and the level rises by H in
N = H / a = 64 cycles. These cycles hold the read to write turnaround (4
cycles), the loader's reads, and at most one host word, because a host word
waits for its fence and only an urgent burst meets it. A host read on
another row of the loader's bank costs a ``PRE`` and an ``ACT`` for the
host and again for the loader, which is 22 cycles with no word. While
urgent, capture writes one word per cycle and the level falls by H in
B = H / (1 − a) = 64 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - period
     - N + B
     - 128 cycles
   * - loader reads per period
     - N − 4 − 22 − 1
     - 37
   * - words per cycle, host reading
     - (B + 37 + 1) / 128
     - 0.80
   * - words per cycle, no host
     - (B + N − 4) / 128
     - 0.97
   * - refresh and row changes
     - 25 cycles per 1,248, about 30 per 1,024 for the ring and record
       rows, one loader row per 512 reads
     - about 5% of the cycles
   * - efficiency, host reading
     - 0.80 − 0.05
     - 0.75
   * - loader rate
     - 37 reads per 128 cycles less 5%, at 160 MHz
     - 44 M words/s
   * - bin load of 13,250 words
     - 13,250 / 44 M words/s
     - 300 µs
   * - host word during a bin load
     - one period
     - about 0.8 µs

The requirement is 70%. The pointer synchronizers and the registered
comparison delay the level that the controller sees by a few cycles, so
each swing is somewhat larger than H and each period longer. The fixed cost
of a period then weighs a little less, and the full-length run (``make
sdram-rate``) measures 0.78. A lower ``RELEASE`` lengthens the period,
which raises the efficiency and slows host words by the same ratio.

Model of the SDRAM pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``formal/sdram_pipeline.m`` advances the controller, the capture stream,
the host, the loader and an SDRAM device model by one ``sdram_clk`` cycle per
step. The device has two banks. The ring is two words in bank 0 row 0, bank
0 row 1 holds one word that the host writes, and the library is one word in
bank 1 row 0. The host reads the ring, writes bank 0 row 1, and reads and
writes the library word, with at least four cycles between requests. The
loader reads the library word. A capture word arrives when a credit that
grows by one per cycle reaches two, and must arrive when it reaches three,
so the stream averages one word every two cycles, has at most two words
back to back, and never pauses. Capture turns urgent at two words and stays
urgent until the FIFO is empty.

The device model checks every command against its own bank state and
timers, and checks that a read returns a word that the ordering rules
allow. The model also checks that read data goes to the requester that
issued the read and that the loader's data returns in order, that the
capture FIFO and the loader FIFO never overflow, that no refresh falls due
while the previous one is still waiting, and
that from every state the host and the loader can finish their requests
while capture runs.

The model leaves out bursts, more than two banks, the ring's own row
changes (one every 512 words in the device), the library's second row
(host and loader meet in one bank on different rows only through the
priority rule, because adding it takes the model past five minutes), the
clock crossings into and out of ``sdram_clk``, a loader FIFO that the core
side does not drain at once, the freeze and timestamp records of the ring,
DQM, initialization, and resets of either domain.

Findings of the SDRAM model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The later RTL testbench must run each case below on the SDRAM model, with
capture at full rate.

.. list-table::
   :header-rows: 1

   * - Variant
     - Counterexample found
     - Rule that removes it
   * - no bypass
     - The host's ``ACT`` is in stage B while stage A, reading the old
       table, sees the bank closed and issues a second ``ACT``.
     - stage A looks up the table after stage B's command
   * - no fence
     - The host reads a ring address while the capture word for it is
       still in the FIFO and receives the previous lap's word.
     - the fence
   * - no grant hold
     - The host needs another row of the capture bank. Capture becomes
       urgent between the host's ``PRE`` and its read, reopens the ring row,
       and this repeats, so the host and then the loader never finish. The
       urgent state does not remove it from the model, where capture drains
       to empty and turns urgent again two words later. In the device the
       swing of 32 words leaves 64 cycles, so the RTL testbench checks the
       hold itself instead of waiting for the host to starve.
     - the grant is held from ``PRE`` or ``ACT`` to the column command
   * - loader over capture
     - With the loader placed above urgent capture, a loader read every
       four cycles keeps the read-to-write timer running, capture never
       writes, and the FIFO fills.
     - urgent capture above the host and the loader
   * - shallow FIFO (9 words in the model)
     - A host row change in the capture bank, the capture row opened again
       for one word, and a refresh overflow the FIFO.
     - depth of at least ``URGENT`` + 19 words in the device
   * - no release (``RELEASE`` of 0 words)
     - Capture turns urgent at two words and nothing ends the urgent state,
       so capture takes every cycle it can use and the host never finishes.
     - ``RELEASE`` of at least one word, so that an urgent burst ends once
       the FIFO has drained

The first version of the model also showed that a refresh every 16 cycles
against the model's tRFC leaves too few cycles for capture, the host and
the loader together. The model's tREFI was raised to 32 cycles, so that
capture and refresh together take about 80% of the model's cycles.

Open points
-----------

* A board reset empties the session table and restarts the ID counter. A
  request that ran just before the reset then gets ``NO_SESSION`` and runs
  again after the host opens a new session, and a new ID can equal one
  still in flight. The protocol does not cover this yet, and the model has
  no reset.
* The size of the session table and how an entry is freed are not decided.
* Host and loader on one bank and different rows, and bursts, are not in the
  SDRAM model.
