Protocol models
===============

The messages between neighbouring isolation queues and the port pipeline that
reads and writes the queue state were checked in two Murphi models before the
queue logic was written, and again when the link walkers were specified.
``make model`` generates each verifier with rumur on two
threads, compiles it and runs it under ``build/model/``. The run fails on any
error. ``make model-broken`` runs a deliberately broken copy of each model and
fails unless that copy finds an error.

Message model
-------------

``model/qm_messages.m`` follows one flow through an upstream port and the port
of the next switch that its link feeds (the downstream port), together with the
central partition of the downstream tile and its root token for that port.
Every key is a prefix of the flow's route, so a key is given by its hop count.

- The downstream port holds keys ``[a]`` (central notification or its own input
  detection), ``[a,x]`` and ``[a,x,y]`` (isolation messages from the switch
  after it). The upstream port holds ``[h]`` (its own detection) and the
  propagated keys ``[h,a]`` and ``[h,a,x]``.
- Messages are isolation (key and queue number), Xoff, Xon and release, all
  upstream, plus notification, answer (allocated, present, dropped) and release
  report between the downstream port and the central partition.
- Flits carry a sequence number. Both ports keep a standard queue and their
  isolation queues with count markers, and the link carries one flit.
- Thresholds and timers are free choices of the model, so every threshold
  setting is covered. A queue may propagate again whenever it holds a flit.

Size: two isolation queues per port in one set, two flits in flight, sequence
numbers modulo 2, a message channel of depth 2 and an answer channel of depth 1.

Checks:

- Ownership: one queue per key on each side, one upstream queue per downstream
  queue number, and an upstream link always names the downstream queue that
  holds the matching key, unless a release for it is in flight.
- Order: the downstream port sees the flow in sequence on the link and at its
  output.
- Xoff: an upstream queue is in Xoff only while its downstream queue has Xoff
  asserted or an Xon or release is in flight. An unlinked queue is never in
  Xoff.
- Root token: a notified token has a notification or answer in flight, and a
  held token has the one-hop queue present or a release report in flight.
- Keys of three hops are never propagated.
- A message that the receiving state does not expect stops the run.
- Deadlock: from every state the flow can drain (liveness).

Result at commit 08827f4: no error, 4,831,560 states, 183 s on two threads.
The model takes every message channel as lossless and in order, which the
valid and ready handshake of ``rx{p}_msg`` and ``tx{o}_msg`` now provides, so
the state count is the same as before that handshake was added.

Pipeline model
--------------

``model/qm_port_pipeline.m`` runs one port cycle by cycle: lookup and queue
select, write, and the read of a granted packet. One rule is one clock cycle,
with the flit arriving, the key notified, the release timer that expires and
the grant as inputs.

- The isolation table has two entries in one set, keys ``[a]`` and ``[a,x]``.
  The flow has route ``[a,x]`` and matches both.
- Lookup uses the table as it was at the start of the cycle. An allocation is
  seen by the flit that enters lookup in the next cycle.
- Two banks of two slots each. Each queue keeps a head and tail per bank, the
  bank of its oldest and newest flit, and the bank it wrote last. Link words are
  written when the next flit of the queue lands in the same bank, and the tail
  link is held in registers until then.
- The write goes to the bank not being read. Without a read it goes to the
  queue's other bank. A full bank sends the write to the read bank, and the read
  skips that cycle.
- A flit is read only after it has been written. A grant may name a queue whose
  head is still in lookup or write, and the read then waits.
- Select and dequeue counts per queue and release when unoccupied and the
  timer has expired. A marker counts the packets of its queue that were
  selected before the allocation and are not yet granted, and the isolation
  queue is granted only after all its markers have left. The model has one
  output, whose grants follow its requests in order, so a request and its
  grant are one step.
- Credits: the upstream sends a packet only with credit for all its flits, and
  a read returns one credit.
- Descriptors: a head's descriptor (its sequence number) is pushed into its
  queue's FIFO of one entry at lookup, or it is missing and kept, with the
  refill flag, in the previous flit's link word. A grant takes the FIFO's
  front, and the packet's read starts one cycle later at the earliest.
- The standard queue's link walker: one prefetch word per bank, which is all
  that a bank of two slots can offer because a sub-list's tail is never
  fetched, the scan and the refill of a read in the next cycle. Fetches and
  scan steps are free choices of the model, so every stall that the hardware
  adds is covered. The isolation queues refill only from their reads.

Size: one VC, one flow, packets of one or two flits, four slots.

Checks:

- Order: every flit read is the next of its flow.
- Slots: every used slot lies on exactly one valid queue's list, walked through
  the link words and tail registers in flow order, and no flit is lost or
  invented (credits plus flits held equal the slots).
- No flit in lookup, write or an open packet belongs to a released queue.
- Every read finds a used slot of its own queue and a written link word, and
  every write finds a free slot.
- Link macros: no bank's link macro is taken twice in a cycle by the flit
  read, the link-word write and the walker.
- Prefetch: a buffered word belongs to the flit that is read and still equals
  the word in the macro, no link word or refill flag is written to a word in
  a buffer, and the walker fetches only written words of its queue.
- Descriptors: no push into a full FIFO and no refill without a missing
  descriptor, packets are read in the order of their descriptors, and a
  released queue holds no descriptor.
- Deadlock: from every state the port can drain (liveness).

Result at commit 08827f4: no error, 627,128 states, 1,005 s on two threads,
most of it in the liveness check. The walker's free choices are offered only
while it runs, so that the other states keep their former number of
successors. Before the walker the model had 168,496 states.

With markers that count the packets not yet granted, the pipeline model
passed with no error: 497,752 states, 1,084 s on one thread. Its broken copy
of ``make model-broken`` still fails with a flit overtaken, and so does a
copy whose markers leave out the packet in the queue's descriptor FIFO. The
message model has not changed since commit 08827f4.

Both models were run again at commit 2402991, on the models of release 1.1,
with ``make -j2 model`` on two threads each: the message model passed with no
error, 4,831,560 states in 164 s, and the pipeline model with no error,
497,752 states in 841 s.

Left out
--------

- Back-to-back requests (DR-3) are left out. One grant is held at a time and
  its read starts one cycle later at the earliest, so the request and grant
  latency and the six outstanding requests per output are not modelled. DR-3
  stays with the bench's line-rate run.
- The pipeline model has one link walker, on the standard queue. The
  hardware has four, each following a standard queue or an isolation queue
  of its group, and they share only the idle link macros, one fetch per bank
  and cycle, which the free fetch choice covers for the modelled one. The
  isolation queues of the model refill from their reads alone.
- The walkers' shared pool is not modelled. The model keeps one prefetch
  word per bank, as the walker first specified did, while the hardware keeps
  eight words that both banks share, with at most seven in one bank and a
  word dropped and fetched again when two arrive for the last entry. The
  scan's push of the descriptor held in a tail register is not modelled
  either. These are covered by the bench (``walker_drain``, ``walker_scan``,
  ``stall_one_bank``) and by the port's assertions on the pool.
- Throughput is not a property of the model. It is measured by the bench's
  stall-backlog runs.
- The central partition's allocator and crossbar are not modelled, so the
  early hand-over (the port's ``xq_read_steady``, ``xq_req_whole`` and
  ``xq_output_whole``, the drain rule and the per-flit crossbar select) has
  no model. It is covered by ``output_contention``, ``gapped_contention``,
  ``gapped_turns``, the workload runs and the scoreboard's whole-packet
  check at every output. ``gapped_turns`` found a fault of the whole flags
  (a tail counted in the cycle of its write) that the bench list had not
  shown, which a model of the hand-over with gapped writes would have
  found as well.
- The pipeline model has one VC and one flow. With a second flow that matches
  ``[a]`` only, the run passed five minutes (2.4 million states without an
  error when stopped), so the second flow was dropped.
- The receive register, which is a plain delay, and the four tile outputs. One
  read stream serves them, and Xoff and output credits appear only as a grant
  that is not given.
- A marked packet for another output than the isolation queue's. The model
  has one output, so the rule that a queue has requests outstanding on one
  output only, which keeps such a packet behind the flow's earlier packets,
  is argued in the specification's "Ordering" section and not checked here.
- Reset, body flits without an open packet, and the register port.
- In the message model, the upstream port's own upstream, message routing in
  the central partitions, and more than one port per tile.

Decisions
---------

These were left open by the plan and went into the specification.

- A queue counts as occupied in the cycle that a lookup selects it, so a timer
  that expires in that cycle does not release it.
- A marker records the select count after the lookup of the allocation cycle,
  because the flit in lookup still saw the old table.
- Releasing a queue meets every marker held in it, since the queue is empty.
  Its counts restart at zero, and a marker left on it would never be met.
- When the last flit of a queue is read in the cycle that a new flit of the same
  queue is written, the write sees the queue as empty and takes its bank as the
  oldest.
- Without a read in the cycle, a queue writes to the bank it did not write last.
  If that bank is full, it writes to the other one.
- Message channels are lossless and keep their order between one downstream
  port and one upstream port, and between a port and its central partition. A
  sender holds a message until it is taken, which the valid and ready
  handshake on both message channels gives at the pins (DR-16, DR-18).
- An upstream queue stores the downstream queue number it was allocated for.
  Xoff, Xon and release are matched on that number together with the egress port
  of the key's first hop, because queue numbers repeat across downstream ports.
- An isolation message for a key already held and linked to the same number is
  a repeat and is ignored. If the key is held but unlinked, the queue is linked
  to the number. If no entry is free, the message is dropped and counted,
  without an answer.
- Xoff, Xon and release for a number that no queue is linked to are ignored.
  This happens after a dropped isolation message and after a local release
  upstream.
- A release upstream is sent only by a queue that has propagated. It unlinks
  the upstream queue and ends its Xoff.
- A queue sends Xoff only after it has propagated, and may propagate again each
  time it crosses the propagation threshold.
- The root token has three states: free, notified and held. Allocated or
  present moves notified to held, dropped moves it to free. A release report
  frees a held token and is ignored while the token is notified, because it then
  belongs to a queue from input detection. The port reports the release of every
  one-hop queue.

One point was not modelled and was settled in the specification. An
isolation queue could take packets of two VCs that arrive interleaved, and its
single list would then interleave their flits. Each isolation queue now serves
one VC (DR-12), so it never has two packets open at once.

Counterexamples
---------------

The pipeline model found four faults, three before the queue logic was
written and one in the first version of the link walker. The message model
found none in the final protocol. Each fault was fixed in the specification
before the RTL of that part was written. The table gives the bench test that
covers each one. Key 20 stands for ``[a]`` and key ``[20,7]`` for ``[a,x]``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Finding and fix
     - Bench test
     - What it checks
   * - A release in the cycle in which a lookup selects the queue strands
       the flit (DR-8). Fix: occupancy includes this cycle's select.
     - ``isolation``, step 5, and the random releases of ``churn``
       (``RELEASE_TIME`` of 32)
     - A queue is allocated by a downstream message with ``RELEASE_TIME``
       at 20, and after its first packet a second one is sent at 21 offsets
       from 18 to 38 cycles, so that its lookup meets the expiry. Every
       packet must leave, and ``ALLOCATIONS`` and ``RELEASES`` must each
       grow by one per offset.
   * - A marker held in a queue that is released in the cycle of its last
       dequeue is never met. Fix: the release meets every marker in the
       queue.
     - none
     - The bench never times a release against a marker held in the
       released queue. The test would allocate key 20, hold one flit of
       route ``[20,7]`` in it, allocate ``[20,7]`` by a downstream message
       with key 7 for egress 20, and set the timer of queue 20 to expire in
       the cycle its flit is read, sweeping over a few cycles. Later flits
       of ``[20,7]`` must leave and queue ``[20,7]`` must be released.
   * - A flit in lookup in the allocation cycle is not covered by the
       marker, so the next flit of the flow overtakes it. Fix: the marker
       takes the select count after this cycle's lookup.
     - ``isolation``, step 4, in part, and the order check of ``churn``
     - Step 4 allocates a queue behind flits waiting in the standard queue
       and in a shorter key's queue, and checks that the new queue's packets
       wait. It does not place a flit in lookup in the allocation cycle.
       ``churn`` allocates one-hop queues at random under the order check,
       which meets the standard-queue case only by chance. The directed test
       (packets A1 and A2 of route ``[20,7]`` on consecutive cycles, the
       allocation swept over A1's lookup) is not written.
   * - The walker drops its buffered words as soon as no descriptor is
       missing, before the reads have passed its scanned words, so a word is
       scanned again and its descriptor pushed into a full FIFO. Fix: the
       words are dropped only once the reads have passed every scanned word.
     - ``stall_backlog`` and ``output_contention``, with the port's RTL
       assertion that no refill meets a full FIFO
     - Both tests keep a standard queue's backlog beyond its four
       descriptors, so the walkers scan, refill and drop their pools over
       and over. A refill into a full FIFO fires the assertion, and the
       bench script fails any run with an assertion error. A packet read twice
       would also fail the scoreboard.

Broken variants
---------------

Each model was run once with a deliberate fault to show that its checks bite.
The first two are the ``make model-broken`` copies.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Model
     - Fault
     - Result
   * - Message
     - A dropped notification leaves the root token held (DR-5).
     - Failed, "root token follows the port", 9 steps.
   * - Pipeline
     - A new queue takes no marker in the standard queue.
     - Failed, "flit overtaken", 5 cycles.
   * - Message
     - A release message upstream does not end the Xoff.
     - Failed, "no stale Xoff", 14 steps. Before the unlinked-queue check was
       added, the liveness check failed on the same fault after 6 million
       states.
   * - Pipeline
     - A full non-read bank does not send the write to the read bank (DR-1).
     - Failed, "no free slot in the write bank", 7 cycles.
   * - Pipeline
     - The walker drops its buffers as soon as no descriptor is missing,
       before the reads have passed its scanned words.
     - Failed, "descriptor pushed into a full FIFO", 10 cycles. The first
       version of the walker had this fault, and the model found it.
