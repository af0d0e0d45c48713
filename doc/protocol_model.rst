Protocol models of the slice ordering rules
===========================================

A slice serves two kinds of requests on one word. Microthread requests reach
it through the lane crossbar and wait in eight per-tag queues. Stream rows of a
vector command reach it through the stream port and wait in the stream request
register and its skid buffer. Age between the two is set by acceptance at the
top's ports and carried to the slice by the epoch bit and the range hold. The
slice then keeps that age with the store match and the ordering rules 1 to 5
of the Yarrow-VMU plan, section Slice ordering. We checked these rules with two
small Murphi models before the bank arbiter RTL was written. Both live in
``model/murphi/`` and are checked with rumur.

Messages model
--------------

``vmu_messages.m`` follows each request as a message through the places it
occupies. A lane request is accepted into the crossbar buffer of its lane with
the current epoch bit. It crosses to the slice's boundary register against a
credit for its tag, and a load also reserves a slot in its lane's return
buffer. It then enters the slice input register and its tag queue. A command
is accepted when no other command is in flight, flips the epoch and waits
until no crossbar entry or boundary register holds the old epoch. Its rows then
go to the slice one at a time, and each row takes its store match on arrival.
The slice grants the stream head or any queue head that the rules allow, in
any order, since the model has no clock. A partial store takes a read grant
and then its merged write with the bank locked in between. A dequeue pulse
returns the credit, and the lane drains its return buffer.

A message that its receiver does not expect stops the run as an error. These
are a request arriving at a full tag queue, a credit returned beyond the queue
depth, a load response without a reserved return slot, a stream row arriving at
a full skid buffer and a dequeue pulse with no slot behind it.

Arbiter model
-------------

``vmu_arbiter.m`` is the slice alone, one rule firing per clock cycle. In each
cycle the pins may carry one microthread request and one stream request, chosen
freely within the credits and the skid space. The state holds every table of
the arbiter: the tag queues, the slice input register, the stream entries with
their conflict masks and their record of older queue entries, the bank locks of
read-modify-write, a starvation counter per tag and the round-robin pointer.
Each cycle computes the grants from that state in this order:

#. A starved queue head may take the stream head's bank, and the stream stalls.
#. Otherwise the stream head takes its bank, unless its mask is not clear or
   another owner holds the bank's lock.
#. Queue heads take the remaining banks in round-robin order from the pointer,
   with at most one microthread load granted.

The accesses are then made, completed entries leave their queues and clear
their bits in every stream entry, the input register writes its tag queue, and
the requests on the pins are registered. The only stalls are the mask, the
lock, rule 3, the load limit and the starvation grant, and there is no bypass.

Sizes
-----

Both models keep the smallest size at which requests collide. A word stands
for a slice-local word address, and the two words are the last row of bank 0
and the first row of bank 1 (0x0FF and 0x100), so a two-row command covers
both. Two words in two banks meet only on the same word, so one configuration
of the arbiter model adds word 0x0FE in bank 0, where a queue head can also
lose its bank to a stream row of another word.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Messages model
     - Arbiter model
   * - lanes, tags
     - 2 lanes, 2 tags
     - 2 tags (the lane does not matter in the slice)
   * - words and banks
     - 2 words in 2 banks
     - 2 words in 2 banks, and 3 words in 2 banks in one configuration
   * - queue depth
     - 2
     - 2
   * - crossbar buffer per lane, return slots per lane
     - 2 and 1
     - not modelled
   * - stream entries (register and skid)
     - 2
     - 2
   * - ``STARVE_LIMIT``
     - not modelled
     - 2
   * - requests in one run
     - 3 microthread requests and 1 command of 1 or 2 rows, or 2 requests
       and 2 commands
     - 3 microthread and 3 stream requests, or 2 and 3 with three words

Every store writes a fixed pattern over a word that starts as 01 in two one-bit
bytes. A microthread store writes ones and a stream store zeros, and a partial
store writes the low byte only, so a lost update, a read too early and a write
in the wrong order all leave a value that differs from the reference.

Properties
----------

Both models check the same properties:

* Data. The reference memory is updated in acceptance order (at the slice pins
  in the arbiter model, where a stream request is older than a microthread
  request on the pins in the same cycle). Each load records the reference value
  when it is accepted, and the bank must return that value.
* Order. A request completes only after every older request of its lane and
  tag (rule 4).
* Atomicity. No access reaches a word between the read and the merged write of
  a read-modify-write, and an open read-modify-write holds its bank's lock.
* Deadlock. In the messages model every rule moves a request forward, so the
  state graph has no cycle apart from the idle state. Rumur's stuck-state check
  then proves that every accepted request completes. The arbiter model always
  has a next cycle, so it checks instead that from every state one can reach a
  state with every request complete (a rumur liveness property).

The messages model also checks the age claim of the specification. When a row
reaches the slice, every older microthread request must already be in the
input register or a queue, and a microthread request must never reach the
slice while an older row to its word has not been issued. The arbiter model
checks that at most one microthread load and at most one access per bank are
granted in a cycle.

Left out
--------

The models leave out the following:

* the DMA engine, whose order against microthread requests is free, and the
  lane mask of a command (a masked element sends nothing to its slice)
* the lag of ``st_req_ready``. The burst unit sees the skid space at once, so
  the sizing of ``ST_SKID_DEPTH`` against ``ST_READY_LAG`` is not checked.
* data values beyond two one-bit bytes, and the byte enables beyond full and
  low half
* the other three slices. Their only effect, a longer epoch wait or a lockstep
  stall, is covered by the free timing of the messages model.
* microthreads of different lanes or tags racing on one word. Their order is
  free, so such a race has no single reference value, and the models only
  generate programs in which a store to a word is never outstanding beside a
  request of another lane or tag to that word. Deadlock with such races is not
  explored.
* starvation by an endless stream. The stream is bounded, so a head that waits
  forever would show only as a liveness failure, and the bound on its wait is
  not checked.

Running the models
------------------

``make model`` builds each configuration into ``build/model/`` with
``rumur --threads 4`` and ``cc -O2 -mcx16``, runs it and fails on any error,
on a missing rumur, or on a run longer than five minutes. It also runs each
variant with one rule switched off, and fails unless that variant still shows
its counterexample. The figures below come from one run of ``make model`` on
four threads. The state counts of the variants vary from run to run, because
the search is parallel and stops at the first error. A single configuration can
be run by hand with ``sh model/murphi/check.sh MODEL NAME DEADLOCK EXPECT``
followed by constant overrides such as ``RULE3_ANY_WAITING=false``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - States
     - Seconds
   * - messages model
     - no error
     - 14,776,060
     - 105
   * - messages model, two commands, 2 requests
     - no error
     - 8,679,347
     - 52
   * - arbiter model
     - no error
     - 635,126
     - 131
   * - arbiter model, three words in two banks, 2 requests
     - no error
     - 641,059
     - 205
   * - messages model without the epoch wait
     - counterexample
     - 404
     - 0
   * - messages model without the range hold
     - counterexample
     - 13,401
     - 0
   * - messages model, rule 3 for held streams only
     - counterexample
     - 1,069,814
     - 5
   * - arbiter model, rule 3 for held streams only
     - counterexample
     - 163,068
     - 3
   * - arbiter model, rule 3 for held streams only, full stream stores
     - counterexample
     - 103,898
     - 2

The whole target took 9.5 minutes. Most of the arbiter model's time goes into
the liveness property, and its state search takes about 20 seconds.

What the models made us decide
------------------------------

Writing the models forced these decisions, which belong in the specification:

* Rule 3 holds a queue head behind every older stream access to its word that
  is still in the slice, whether that access waits on its own match or only
  behind the stream head. The rule as first written said "held", and the models
  show it to be wrong (see the first counterexample below). Rule 3 compares
  words only, so a microthread load also waits for an older stream load of its
  word. That costs little and keeps the compare small.
* Rule 3 needs the age of each queue entry against each waiting stream entry,
  and the conflict mask cannot give it, because an older microthread load of
  the word does not conflict with a stream load and is not in its mask. Taking
  a clear mask bit to mean "younger" would hold that older load behind the
  stream. If a store of the same tag stands behind the load and is in the
  stream's mask, the two then wait for each other. Each stream entry therefore
  keeps a second mask of the queue entries that are older than it, written on
  the pins with the conflict mask and cleared the same way.
* The masks are written on the pins from the queue entries and the input
  register of that cycle, less the entries that complete in that cycle. A bit
  for an entry that leaves as the mask is written would never clear, since bits
  only clear when their entry completes. In the RTL the mask is indexed by
  queue slot, and a later request in that slot would then hold the stream.
* A microthread request on the pins in the same cycle as a stream request is
  younger and is not compared. The one in the input register is older and is
  compared.
* The read of a microthread read-modify-write does not count as the cycle's one
  microthread load, because it sends no response.
* The starvation counter of a tag counts the cycles in a row in which its head
  was otherwise grantable and lost its bank to the stream, and clears in any
  other cycle. The starvation grant takes only the stream's priority. It never
  overrides rules 1 to 5, the load limit or a bank lock, so a stream
  read-modify-write keeps its bank until the merged write.
* The round-robin pointer moves to the tag after the last queue head granted
  in the cycle.
* The range hold is released when the row is issued. This is safe because the
  path from the crossbar to the slice pins is at least one register longer than
  the path from the burst unit's issue register. The messages model makes a
  row's issue and its arrival one step.
* The burst unit counts skid space across commands. In the two-command
  configuration the model's burst unit first issued the next command's row
  while the last rows of the previous one still filled the skid buffer.
* A load completes when it reads the bank and a store when it writes (the
  merged write for a partial store). Rule 4 is checked at those points.

Counterexamples
---------------

Each counterexample below is a bench case. The search is parallel, so a rerun
of a variant may report another trace of the same fault, and the traces below
are the ones that we took for the bench. Addresses are given for slice 0,
where slice-local word 0x0FF (bank 0) is global address 0x3FC and word 0x100
(bank 1) is global address 0x400. Cycles are counted at the slice pins. The
testbench should also run each case with the last microthread request moved
one and two cycles later, since the RTL pipeline may differ from the model's
by a cycle.

Rule 3 and a stream access waiting behind the stream head
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With rule 3 read as "held by its own match", a microthread store overtakes an
older stream load of its word while that load waits behind the stream head.
The arbiter model found this sequence with full stream stores only:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Microthread pins
     - Stream pins
     - In the slice
   * - 0
     - load, tag 0, word 0x0FF
     -
     -
   * - 1
     - store, tag 0, word 0x0FF, ``be`` 0x0F
     - store, word 0x100
     -
   * - 2
     -
     - load, word 0x0FF
     - The stream store writes 0x100 and the tag 0 load reads 0x0FF. The new
       stream load matches the partial store in the input register.
   * - 3
     - store, tag 1, word 0x100, ``be`` 0xFF
     - load, word 0x100
     - The partial store reads 0x0FF and locks bank 0. The stream load of
       0x100 is older than the tag 1 store.
   * - 4
     -
     -
     - The merged write, and the tag 1 store reaches the head of its queue.
   * - 5
     -
     -
     - The stream load of 0x0FF takes bank 0. The stream load of 0x100 waits
       behind it with a clear mask, so the tag 1 store writes 0x100.
   * - 6
     -
     -
     - The stream load of 0x100 returns the tag 1 store's data instead of the
       stream store's.

At the ports, the same order of acceptance is a lane load of 0x3FC with tag 0,
a one-row vector store command at row 0x100, a lane store of 0x3FC with byte
enables 0x0F and tag 0, one-row vector load commands at rows 0x0FF and 0x100,
and a lane store of 0x400 with tag 1. The vector load of row 0x100 must return
the data of the vector store. The messages model found the same fault with a
partial stream store that waits for its bank. The fix is the wording of rule 3
given above, and both models pass with it.

Epoch wait
~~~~~~~~~~

Without the epoch wait, a lane store with byte enables 0x0F and tag 0 to
0x400 is accepted, then a one-row vector load command at row 0x0FF. The row
reaches the slice while the store is still in the crossbar, so the slice would
take the store as younger than the row. For the bench, the store is held in the
crossbar behind requests of the other lanes to slice 0 and the command is
accepted in the next cycle at row 0x100. The vector load must return the
stored low byte.

Range hold
~~~~~~~~~~

Without the range hold, lane 0 stores to 0x3FC with tag 0, and a two-row vector
load command at row 0x0FF is accepted. It waits for the store, which is of the
old epoch. Lane 1 then loads 0x400 with tag 0, and this request reaches slice 0
before row 0x100 is issued, so the slice would take it as older than the row.
For the bench, lane 1 stores to 0x400 instead, and the vector load of row 0x100
must return the data from before that store.
