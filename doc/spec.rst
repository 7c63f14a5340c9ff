Doeskin-QM specification
========================

Doeskin-QM is the ingress queue manager of one four-port tile of a 64-port,
200 Gb/s fabric switch. Flits arrive on four receive links, are sorted into
per-VC standard queues or isolation queues, cross a 4x4 crossbar and leave on
four tile outputs toward the column network. Flows toward a congestion root
are moved into isolation queues so that they cannot block other flows (head-of-
line blocking). The scheme follows the regional explicit congestion
notification of the thesis "Diseño de una técnica escalable y eficiente para el
control de la congestión en redes de interconexión" (sections 4.3.1 to 4.3.7),
with the three improvements that its section 5.1.2 motivates: detection at
inputs as well as outputs, acceptance of more specific notifications, and
local release.

What is seen at the pins and registers is specified in the interface note.
This note specifies how the tile is built. It is the reference for the RTL,
the reference model and the layout.

Clocks, levels and sizes
------------------------

The core clock ``clk_core`` runs at 977 MHz (period 1.023 ns), which is the
port rate of 200 Gb/s with 25% speedup on a 256-bit flit path. The register
port runs on ``clk_reg`` at 250 MHz, asynchronous to the core.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Contents
   * - port partition
     - ``qm_port``
     - ``u_port0`` to ``u_port3``
     - 21,000
     - receive stage, isolation table, queues, two SRAM banks, dequeue,
       upstream messages, port registers
   * - central partition
     - ``qm_central``
     - ``u_central``
     - 20,000
     - allocator and crossbar, output credits, congestion-root detector,
       message routing, central registers
   * - top
     - ``qm_tile``
     - one
     - 12,000
     - output stations, register port and its crossing, reset synchronizers,
       clock trunk and H-tree

Every flop has a synchronous reset, because the kit has no scan flop with an
asynchronous reset. The partitions receive ``rst_core_n`` already synchronized
and register it once more before it fans out. Every port of a partition is
driven by a flop and, at the other end, captured by a flop. The kit's flops
have an inverted output only, so the wide registers at partition pins (the
crossbar's output data, and ``rx_msg`` and ``cfg_rdata`` of the port) hold the
complement of their value and drive the pins without inverters. The number of
isolation queues per port is the parameter ``ISO_QUEUES`` (16 planned, 8 to 24
in steps of 4). The first synthesis gave 28,400 cells at 8, 42,600 at 16 and
57,000 at 24, so the build uses 8, the nearest to the 21,000-cell estimate.

Port partition
--------------

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 1
     - receive
     - the link signals, or a filler flit, are registered at the partition's
       pins
   * - 2
     - lookup
     - open-packet check, route key, isolation table lookup, queue select,
       select count, descriptor capture, enqueue event to the central
       partition
   * - 3
     - write
     - slot choice, flit and link word writes, tail update
   * - 4
     - request
     - a request for a packet whose descriptor is known is registered toward
       the central partition
   * - 5 to 7
     - grant
     - central request register, allocation, grant register, port grant
       register
   * - 8
     - read
     - flit and link macros of the read bank are read
   * - 9
     - output
     - the port's output register toward the central partition

An allocation made by the table in one cycle is seen by the lookup of the
flit in the next cycle, so table update, lookup and queue select close in one
cycle.

Receive and lookup
~~~~~~~~~~~~~~~~~~

Each VC has one open-packet record: open, discarding, the queue chosen for
its head and the number of flits still due, taken from the head's length
field. A head flit on a VC with no open packet looks up its route key and
opens the record with its queue. A body or tail flit takes the recorded queue.
The drops of the interface note are made here, and a dropped flit adds one to
its VC's credit return count. The error mark is taken with tail flits only
and written with the flit.

For the whole-packet credit rule each VC counts the credits in use: one is
added when a credit is registered toward ``rx_credit`` and one is taken when a
flit of the VC from the link reaches the lookup, dropped or not. The count is
registered, so the lookup compares the head's length with it through a
four-way multiplexer and a four-bit compare, beside the table lookup. Because
a credit counts from the cycle before it is on the pin, the count is never
below the credits that a conforming upstream holds, and such an upstream is
never dropped.

An upstream that sends flits without credit takes the count below zero, and
it stays there until the credits of those flits, which are dropped, come back.
The count is therefore signed (nine bits), and a head that meets a negative
count is dropped. Since every flit is charged, the count follows the credits
that the upstream holds after any number of over-long packets.

The port samples ``rx_link_up`` into a register. A flit is taken only with
the pin high. When the register falls, the port stops returning credits,
clears the discarding flags (the upstream has dropped those packets) and
notes which VCs have an open packet. A small engine then closes them one VC
at a time, lowest first. It injects filler flits (data zero, the last one a
tail with the error mark) into the receive register in cycles without a link
flit, so they take the normal lookup and write path into the packet's queue,
and they are counted and sent to the central partition like received flits.
A VC of up to 16 flits is closed in at most 16 cycles, so the four VCs take at
most 64 cycles.

Each VC counts the flits that it holds in the port, from the write register
to the freed slot. The port reopens the link when the register is high again
and the last filler has passed the write register. In that cycle the credit
return count of each VC is set to the allotment (112) less its held flits, and the count of
credits in use to zero. A link that comes up while fillers are still being
written therefore returns its first credits up to about 64 cycles late. The
upstream holds no credit after its own reset, so it cannot send on the link
before the fillers are in.

The route key is hops ``pointer``, ``pointer+1`` and ``pointer+2`` of the head
flit. The isolation table has ``ISO_QUEUES`` entries in ``ISO_QUEUES/4`` sets of
four ways. The set is the first hop plus the entry's VC, modulo the number of
sets. Each entry holds
a key of one to three hops, its length, a VC, its state (free, waiting, active),
the downstream record (valid, egress port, queue number, Xoff), a propagated
flag, the Xoff-sent flag and its release timer. The head goes to the allocated
entry of its set and of its VC whose key is the longest prefix of the route
key, and else to the standard queue of its VC. Waiting entries select flits like active ones.
The turn pointer of the head is incremented before the flit is written.

An isolation queue serves one VC, so it never has two packets open at once
and its single list is read a packet at a time. Flows of one key on several
VCs take one entry for each VC.

A new entry takes the lowest free way of its set whose queue lies outside the
group of the walker that serves the standard queue of its VC (see "Link
walkers") and in a group without an allocated isolation queue. Failing that
it takes the lowest free way outside the standard queue's group, and else the
lowest free way. Its backlog is then scanned by another walker while the
standard queue's walker still follows the flow's older packets, because the
standard queue holds its walker until its last scanned word is read. Another
isolation queue can hold a walker as long, and one in Xoff or without credit
is read slowly.

Queues are numbered 0 to 3 for the standard queues (by VC) and 4 to
``3+ISO_QUEUES`` for the isolation queues. Isolation queue i has the message
queue number i minus 4.

Memory
~~~~~~

A slot is a bank and an 8-bit address, 512 slots in all. A bank holds two
``fakeram_256x128`` macros (flit bits 255:128 and 127:0) and one
``fakeram7_256x32`` link macro, all single-port, behind the project's wrappers.
Each bank has a free-slot bitmap.

In each cycle one bank is the read bank and the other the write bank. A flit is
written to the write bank. In a cycle with no read, the write goes to the bank
other than the one that took the queue's previous flit, so that each queue
alternates between banks. If the bank that would take the write is full, the
write goes to the other bank, and if that is the read bank, the read is skipped
for that cycle. The macros give their read data in the cycle after the read and
hold it for one cycle only.

Each receive link is credited 112 slots per VC, 448 in all, so at least 64
slots stay free. The headroom is sized for a link and an output that both run
at one flit per cycle. Every cycle then has a read and a write, so the write
takes the bank that is not read, and each write moves one free slot from the
read bank to the other bank. The free slots stay balanced while the reads
alternate between banks as the writes did. Flits that wait in isolation
queues behind the standard queues, and packets of several queues read in
another order than they were written, let the balance drift. With all 512
slots credited only the slots of the credit loop stayed free (about 18), and
after a stall the port skipped reads in up to one cycle in ten (1-flit
packets). With 64 more free slots the drift stays inside the headroom over the
bench's windows, and a credit allotment of 112 still leaves each VC 32 slots
above the default ``XOFF_LEVEL`` of 80.

Each queue is kept as two sub-lists, one per bank, with a head and a tail
address per bank, the bank of its oldest flit, and a count of flits written
and of flits read. A flit's link word holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - next flit of the same queue in the same bank
   * - ``[8]``
     - bank of the next flit of the queue
   * - ``[9]``
     - head flag
   * - ``[10]``
     - tail flag
   * - ``[12:11]``
     - VC
   * - ``[13]``
     - next-packet descriptor valid (tail flits)
   * - ``[19:14]``
     - next packet's egress port
   * - ``[21:20]``
     - next packet's VC
   * - ``[25:22]``
     - next packet's length minus one
   * - ``[26]``
     - error mark (tail flits)
   * - ``[27]``
     - refill flag: the next packet's descriptor was not pushed at lookup
   * - ``[31:28]``
     - zero

A flit's link word is written when the next flit of its queue lands in the
same bank, at the old tail address of that bank, in the same cycle as the new
flit, unless a walker takes that link macro and the write is deferred (see
"Link walkers"). Until then it is held in the queue's tail register for that
bank, and a read takes it from there. When the head of the next packet is
selected, its descriptor is also put into the tail register of the queue's
newest flit.

Reading a flit reads the flit macros of its bank at one address. Its link word
comes from the pool of the queue's link walker when the walker
(below) has fetched it, from the deferral buffer when its write is deferred,
and otherwise from the link macro of the bank in the same access. When the
next flit of the queue lies in the same bank, its address comes from that link
word in the next cycle. The path from the macro output to the macro address
(one cycle) is timed. When the next flit lies in the other bank, its address
is already in the head register of that bank.

Link walkers
~~~~~~~~~~~~

The port has four link walkers. A walker fetches the link words of one
queue's flits ahead of the reads into a pool of ``POOL_DEPTH`` (8) words that
both banks share. It runs while that queue has missing descriptors (see
below).

Walker w serves standard queue w and a group of isolation queues, those whose
number is w modulo 4 (queues w+4 and w+8 with eight isolation queues). A
walker that is idle, or leaves its queue, takes in the same cycle its standard
queue when that queue has missing descriptors, and otherwise the
lowest-numbered queue of its group that has. It keeps the queue
until the queue has no missing descriptor and the reads have passed every word
that it scanned. A walker on an isolation queue also leaves it at that point
when its standard queue misses a descriptor, so the standard queue waits only
until the reads pass the scanned words. The fixed group means a three-way
choice of each queue register per walker, which the port's area allows, where
a free choice among all queues did not (see "Descriptors and requests").

A buffered word keeps 23 of the link word's bits. Both VC fields are left out,
because a walked queue serves one VC, which the walker records when it takes
the queue. The descriptor-valid bit is left out, because the refill flag
implies a valid descriptor. A read of the queue whose word is in the pool
takes it from there and leaves that bank's link macro free. The words of each
bank follow the queue's sub-list in that bank through the same-bank address
of the newest word, starting at the sub-list's head. They stop at the
sub-list's tail, whose word is still in the tail register. When the scan
reaches the tail, it pushes the successor's descriptor from the tail register
and goes on in the other bank, where the successor lies, counting the tail as
one scanned word beyond the bank's words. A walker may fetch in both banks in
one cycle.

Bank 0 keeps its words from the pool's first entry up and bank 1 from its
last entry down, each oldest first, so either bank can use the entries that
the other leaves free. A read takes the oldest word of its bank, and the
bank's other words move one entry toward its end of the pool. A walker
fetches in a bank while its stored words and its fetches in flight number
fewer than ``POOL_DEPTH``, and those of that bank fewer than
``POOL_DEPTH`` - 3. The three entries that one bank leaves free are for the
words of the other bank that the scan needs when the reads come to it (see
below). A full pool or a full bank of the queue at the head of the read list
still fetches when the read takes one of its words in that cycle. For a bank
this is known when only that bank holds scanned words, because the scanned
words start at the read position. It is also known at the first read of a
backlog, which is in the queue's oldest bank. That bank then fetches at its cap
when the scan waits in it with every word scanned, as a credit pause can leave
it. Without this a backlog's first read takes a
word that is not fetched again, and the pool keeps that lower level under a
full-rate read. The counts are taken from registers, because the
fetch decision lies on the path from the macro output to the macro address. Two words can
therefore arrive for the last free entry. The word of the bank that holds
fewer words is kept, and the other is dropped and fetched again. No fetch is
made in that cycle, because the count already includes both words.

A walker fetches a bank ahead only while that bank's words are due in queue
order. A bank is due when the scan stands in it, when it holds fewer than
three unscanned words, or when the other bank holds no word or an unscanned
word whose successor lies in this bank. A change of bank that the scan has
passed makes no bank due, because the scan has already come back from the
words that it leads to. A bank that holds a word whose successor lies in the other bank
keeps no more unscanned words than the other. Without these limits a credit
pause fills the pool with the first words of a bank that the reads reach only
after a long run in the other bank, and the scan's lead is short when that run
ends. The limit on the unscanned words is lifted once the scan has passed the
other bank's tail, since every word that follows in queue order then lies in
this bank. The limits are taken from the pool's registers.

The scan takes a word at the macro output in the cycle in which it arrives,
when every older word of its bank is scanned, the bank holds older words (so
no read takes the arriving word in that cycle) and the pool has room for it.
A read that takes a pool word in that cycle, known as for a fetch, makes that
room. This gains one word of lead, which a full-rate read could not rebuild.

The scan of a standard queue goes on past a full pool or a bank at its cap.
Its walker then
fetches the next unscanned word of the scan's bank in a cycle in which that
link macro has no read, write, fetch or deferred write, scans the word at the
macro output and drops it. The pool fetches the word again later, and it
counts as scanned there. A backlogged standard queue thus knows the
descriptors of several packets ahead while it waits for a grant. One walker
at a time holds this scout, which keeps the same-bank successor of the newest
scouted word of each bank. A walker takes it with a scout fetch from its
pool's newest word while no other walker holds it, and gives it up once its
scan is back within the pool in both banks. A scout fetch waits for its word
before the next one, so that the macro output stays off the address path. It
stops at the sub-list's tail, which the tail register serves as above, and
when the scanned count of the bank (four bits) is at its limit.

Each link macro takes one access per cycle. The flit read's own link access
comes first, the link write of the flit written second and a walker's fetch
third. Among the walkers, the one whose queue is being read goes first and
the lowest-numbered queue next. A write never goes to the bank of a flit read,
so the first two never meet in one bank.

The walker of the queue at the head of the read list can take the write's
macro as well. When it wants to fetch in the write bank, the write's link word
is deferred into a buffer of ``DEFER_DEPTH`` (3) entries, each holding the
bank, address, queue and link word, and the walker fetches. The buffer must
have a free entry, and a queue never defers its own link word. A deferred
word is written in a later cycle in which its macro has no read, no write and
no fetch of the read queue's walker. It goes before the fetches of other walkers
(the lowest entry of the bank first). A read of a deferred word takes it from
the buffer, matched on the registered address and bank in the cycle after the
read, and removes the entry, because the slot is then free. A walker does not
fetch in a bank that holds a deferred word of its own queue, so a fetched word
never needs the buffer. The cases are:

.. list-table::
   :header-rows: 1

   * - Flit read
     - Write
     - Link macro of the read bank R
     - Link macro of the other bank
     - Walker may fetch in
   * - none
     - none, or without a link write
     - idle
     - idle
     - both banks
   * - none
     - in bank W, with a link write
     - (no read bank)
     - link write in W
     - the bank that is not W, and W by deferral
   * - in R, word from the macro
     - none, or without a link write
     - flit read
     - idle
     - the other bank
   * - in R, word from the macro
     - in the other bank, with a link write
     - flit read
     - link write
     - the other bank by deferral
   * - in R, word from the pool
     - none, or without a link write
     - idle
     - idle
     - both banks
   * - in R, word from the pool
     - in the other bank, with a link write
     - idle
     - link write
     - R, and the other bank by deferral

A write has a link write when its queue already has a flit in the write
bank. A walker's fetch also needs a free pool entry and a due bank, as above,
and only the walker of the queue being read fetches by deferral. A deferred
word is written in the cycles that the table leaves idle.

A read that is skipped because the write had to take the read bank counts as
no read. While a walked queue is read at one flit per cycle from its pool,
every read in bank R frees R's link macro for the next fetch in R, and the
write's link word goes to the other bank. The pool therefore keeps its level
under a full-rate read and write. It gains words in cycles in which a bank's
link macro is idle, for example during a credit pause or while the queue
waits for its output. When a backlog's reads stay in one bank for a long run
while a full-rate link writes into the other, that other macro has no idle
cycle. The deferral then gives the walker the first words of the write bank,
one deferred write for each, and the fetch-order limits keep them to the words
that the scan reaches first, so the scan keeps its lead when the reads come to
that bank. Once the reads alternate between the banks, each bank's pool reads
free its macro for the fetches of that bank again. The buffer keeps its words
until a macro is idle.

While the link and the output both run at one flit per cycle, the two link
macros have no access to spare, because every flit read needs its word once
and every flit written with a predecessor in its bank needs one write. The
pool's level can therefore only grow in cycles without a read or without a
link write, so a walker keeps about the lead that it has built when the
reads start. A run in one bank keeps one flit per cycle with four scanned
words and one in flight, which the cap of five words per bank leaves it.

A backlog laid out as a run in one bank followed by a run in the other needs
the same lead in the second bank when the reads reach it. During the first
run the second bank's link macro serves only the link writes of a full-rate
link, so the walker gets words of that bank in two ways only. Up to three are
fetched before the run, into the entries that the first bank leaves free, and
one more comes with each deferred write once the scan has passed the first
bank's tail. The buffer's third entry covers a deferred word that is still
waiting for its macro when the run starts, as in ``stall_write_bank`` when its
backlog ends in such a pair of runs.

A word is never rewritten while it is in the pool, because it is written
once, when the next flit of its bank lands or when its deferred write leaves
the buffer, and a walker never fetches a sub-list's tail or a deferred word.

A fetch in a bank with no word in the pool waits for one cycle after a read
of its queue in that bank, because the head register then still takes the
read's link word.

Descriptors and requests
~~~~~~~~~~~~~~~~~~~~~~~~

A packet's descriptor is its egress port, VC and length. Each standard queue
has a descriptor FIFO of four entries in flops, each isolation queue one of
two, and every queue has a count of missing descriptors. A FIFO entry leaves
out the VC, which is the queue's own (the standard queue's number, or the VC
that an isolation queue takes at its allocation). A descriptor that
does not fit is found again by the queue's walker, so the FIFO only has to
carry the requests of the first cycles after a pause, until the scan leads.

* At lookup, a head flit's descriptor is pushed into its queue's FIFO if the
  missing count is zero and the FIFO is not full. Otherwise the missing count
  grows by one, and the descriptor is only kept in the link word of the
  previous flit, with the refill flag set.
* A walker scans the words in its pool in queue order, one word per
  cycle, starting at the read position. A scanned word with the refill flag
  pushes its next-packet descriptor, and the missing count falls by one. The
  scan waits while the FIFO is full. With no word scanned, it starts at the
  queue's oldest bank and waits while the queue is read in this or the
  previous cycle, because the oldest bank may still change.
* When the scan has passed every word of a bank in the pool and the next
  word in that bank is the sub-list's tail, the tail's word is still in its
  register. If that bank is not the one written last, the queue's registers
  already hold the successor's descriptor and refill flag. With the flag set,
  the scan pushes that descriptor and clears the flag, so that neither the
  later link write of the word nor a read of it pushes the descriptor again.
  With the flag clear, the descriptor was pushed at lookup and the scan pushes
  nothing. In both cases the scan passes the tail and goes on in the other
  bank, and the tail's word counts as scanned once it is written and fetched.
* A read of a word that the scan has not passed (from the macro, a tail
  register, an unscanned pool entry or a queue without a walker) pushes a
  flagged descriptor in the cycle after the read. The scan of that queue
  waits in that cycle, because a FIFO takes one push per cycle.
* A walker drops its pool once its queue has no missing descriptor and
  the reads have passed every word that it scanned, so that no word is
  scanned twice. The scan waits in the cycle in which the pool is dropped,
  because the read of a word scanned in that cycle would find it unscanned
  and push its descriptor a second time.

Flagged descriptors are pushed in queue order, and no later descriptor is
pushed at lookup while one is missing, so the FIFO stays in queue order. A
read that pushes a descriptor finds the FIFO empty, because every packet up to
the one being read has been requested.

The request loop, from the push of a descriptor through the request register,
the central partition's capture and grant and the port's grant register to the
read, takes about six cycles. Under a full-rate read a walker holds at least
five words ahead of the reads, one of them in flight. This covers the loop for
one-flit packets. Longer packets need
fewer descriptors per flit. A backlog that builds up behind a credit pause
fills the pool during the pause. One that builds up while the queue is read
fills it in the cycles in which the queue is not read.

The port's synthesized area sets the pool's size. We measured these
variants against the 10,966 um2 of the previous design, with buffers of
three words per bank and FIFOs of sixteen (standard) and three (isolation)
entries, and a limit of 40 um2 more:

.. list-table::
   :header-rows: 1

   * - Walker words
     - FIFO entries (standard, isolation)
     - Area (um2)
     - ``stall_one_bank``, one flit
   * - 3 per bank
     - 4, 3
     - 10,699.3
     - 52.03%
   * - 7 per bank
     - 4, 3
     - 11,134.6
     - 100.00%
   * - pool of 9
     - 2, 2
     - 11,019.0
     - 100.00%
   * - pool of 8, up to 8 in one bank
     - 4, 2
     - 10,965.9
     - 92.75%
   * - pool of 8, up to 7 in one bank
     - 4, 2
     - 10,962.8
     - 100.00%

All five include the scan of a tail register, and the last is the design.
With the markers of "Ordering" counted in packets (8 bits in place of an
11-bit count and a valid flag) and the way choice of "Receive and lookup",
the port synthesizes to 10,968.0 um2 with 6,522 registers, against 10,962.8
um2 and 6,650 registers before.
Two-entry standard FIFOs with a pool of eight that one bank could fill left
the stall-backlog run at 99.40%.

The deferral buffer and the fetch-order limits bring the port to 30,739
cells, 6,546 registers and 10,696.2 um2 in synthesis, against 30,413 cells,
6,462 registers and 10,637.1 um2 without them. On 5d4cffa, a buffer of one
entry left ``stall_one_bank`` with a 112-flit backlog at 97.2% to 97.4% for
every packet length, and one of four entries gave the same rates as two.
On 72d90c5 the bank reserve, the cap lifted by a read's pop and a third
deferral entry bring the port to 10,664.6 um2, against 10,603.2 um2 at
4816052. On 4816052 a buffer of four entries alone synthesizes to 10,674.8
um2, and one of three to 10,630.8 um2. Together with the walker scout and the
descriptor FIFO entries without the VC, the port synthesizes to 10,651.5 um2
(commit 95ce7e9). Each bank's word count then takes three bits in place of
four, because a bank holds fewer than ``POOL_DEPTH`` words, and the port
synthesizes to 10,581.9 um2 with 6,304 registers (commit 2b98c90).

An isolation queue refills from its reads alone while the walker of its group
follows another queue. With that walker, its backlog drains at the rate of a
standard queue once its markers have left. The choice of way above keeps the
port's own isolation queue out of the group of the standard queue that it
splits, whenever the set has a free way outside it. The walkers' choice of queue was
paid for by cutting the isolation queues' FIFOs from four entries to three,
and the shared pools by cutting them to two. With a free choice among all
twelve queues the port's synthesized area grew by 2.0%, and with the fixed
groups and four-entry FIFOs by 0.4%. An earlier scheme gave every isolation
queue a walker of its own. It did not fit the area, and the cold flows of the
workload run kept 94.4% of their rate on the output that they share with the
hot flows, below the 95% that the interface note asks for, because the hot
flows held that output for longer turns.

A backlog that the port's own detection splits between a standard queue and
an isolation queue drains at one packet per cycle when the isolation queue's
walker is free (see "Throughput").

For each tile output the port keeps up to six requests outstanding (issued and
not yet granted). In each cycle it may issue one request per output, for the
next unrequested packet of an eligible queue whose descriptor is at the front
of its FIFO and whose egress port is on that output. A queue is eligible if it
is not waiting for a marker, not in Xoff, and the central partition's credit
flag for the output and the packet's VC is set. A queue may have requests
outstanding on one output only at a time, so its packets are granted in queue
order. A queue whose last outstanding request is granted in a cycle may request
on another output in that same cycle, because the granted packet enters the
read list first. Standard queues are served before isolation queues, and round-robin
applies within each class.

A request is a pulse of ``xq_req_valid[o]`` with ``xq_req_vc``,
``xq_req_length`` and ``xq_req_whole`` for that output. ``xq_req_whole`` is
high when the packet's tail is written by the end of the request cycle or
stands at lookup in that cycle, so the packet is whole before it can be
granted. A grant names an output and
is taken by the oldest outstanding request of that output, whose packet is
appended to the read list. The port reads the packets of the read list in
order, one flit per cycle. A flit is read only after it has been written (the
queue's written count is above its read count). The output register carries a
valid bit, the output number, the VC, the head and tail flags, the egress port
and the data. In the cycle after a tail is read, one cycle before the output
register holds it (``xq_flit_tail``), the port raises ``xq_tail_valid`` with
the packet's output on ``xq_tail_output``, once for every granted packet.

A read pauses inside a packet in two cases only: its flit is not yet written
(cut-through), or a write finds the write bank full and takes the read bank,
which skips the read. The port raises the flop ``xq_read_steady`` when
neither can happen, in the cycle in which it decides and the three after, to
any packet that it knows to be granted:

* Every packet in the read list has its tail written. Each queue counts the
  packets whose tail is written and not yet read, and the count must be at
  least the queue's packets that are granted and not yet read, the arriving
  grant included.
* Each bank holds its reserved slot and at least three more free slots, so
  the writes of four cycles find room in either bank. Each bank counts the
  free slots of its bitmap for this.

Grants that are still on their way to the port are not covered by the flag.
The allocator covers them with ``xq_req_whole`` and ``xq_output_whole`` (see
"Allocator and crossbar").

The port also raises ``xq_output_whole[o]`` while every packet that it has
requested toward output o has its tail written and both banks have room as
above. Within a queue only the newest requested packet can lack its tail,
so each queue keeps one flag for it, set at the request of a packet that is
not whole and cleared when that packet's tail is written. The requests of
the deciding cycle count, because the allocator reads the flag two cycles
later, when such a request can already be granted through the bypass of its
request FIFO.

The head packet of each queue with a request outstanding keeps its
descriptor in flops until it is granted, so the port can request a queue's
next packet before the current one ends. The central partition grants it for
the cycle after the current tail, so one port and output pair runs without an
idle cycle under permutation traffic for every packet length from 1 to 16
flits.

Ordering
~~~~~~~~

When an isolation queue is allocated, it takes a marker on the standard queue
of its VC and on each allocated isolation queue of its set and VC whose key
is a shorter prefix of its own. A marker counts the packets of that queue
whose head was selected up to the allocation cycle and that are not yet
requested. It is loaded in the cycle after the allocation with the queue's
missing count plus its FIFO count, less a request of the queue in that cycle,
and falls by one with each later request of the queue. The marker leaves at
zero, so a marker on a queue with nothing left to request is met at once. The
queue is waiting until all its markers have left, and active after that. The
waiting flag is cleared in the cycle of the last marked request, so the
queue's first request can follow it in the next cycle without an idle request
cycle on the output.

Every packet of the flow that was selected before the allocation lies in a
marked queue, up to its marker, and no later one does. The rule keeps the
flow in order for three reasons:

* A queue's packets are requested in queue order, so the marked packets are
  the first that the queue requests after the allocation.
* The grants of one output are taken by its oldest outstanding request, and
  the port reads its packets in grant order. A marked packet for the isolation
  queue's output is therefore read before the queue's first packet.
* A marked packet for another output does not belong to the flow, because the
  first hop of a key is the egress port. When it was requested, every earlier
  packet of its queue for the isolation queue's output had been granted,
  because a queue has requests outstanding on one output only at a time.

The other events that touch a marked packet or the isolation queue are:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Why the flow stays in order
   * - Markers on several queues
     - Each marker counts its own queue, and the queue waits for all of them.
       A shorter-prefix queue that is still waiting has not requested, so it
       holds its own marker and the longer-prefix queue waits too.
   * - Open packet at the allocation
     - Its head was selected, so it is marked. Its later flits follow the
       open-packet record into the marked queue, and a request made before its
       tail is written keeps its place in the read list.
   * - Xoff on the isolation queue
     - It holds the queue's requests only. The markers keep counting.
   * - Xoff on a marked isolation queue
     - That queue does not request, so the marker stays and the longer-prefix
       queue waits.
   * - Release
     - A released queue holds no flit and no open packet, so all its packets
       have been requested and every marker on it is zero. The release also
       clears those markers, so a new queue of the same number is not counted.
   * - Core reset
     - The queues, markers, requests and the central partition's request
       FIFOs start empty together.
   * - Receive link down
     - The fillers close an open packet in its recorded queue with the length
       of its head, so a request of that packet stands. Requests and grants
       are not touched.
   * - Downstream reset
     - The output drops the flits of packets granted before it saw the low
       level and grants nothing while it discards. Later grants keep request
       order, so a packet may be lost but not overtaken.
   * - Early change of port
     - It decides only which port an output serves next. A port's packets for
       one output still pass the crossbar input in its read order.

The select and dequeue counts of each queue (7 bits, compared modulo 128)
give its occupancy for release, propagation, Xoff and Xon. A queue holds one
VC, so its occupancy never exceeds the allotment of 112 flits, and the other
per-queue and per-VC counts of the port (stored flits, held flits, credits,
whole and missing packets, unrequested packets) are 7 bits wide for the same
reason.

Congestion handling
~~~~~~~~~~~~~~~~~~~

* Allocations come from the downstream isolation messages, the central
  partition's notifications and the port's own detection, in that priority.
  One allocation is made per cycle, and the others wait in their registers.
* A notification is answered on ``xq_answer`` (with its egress port and VC)
  with allocated, present or
  dropped, in the cycle in which it is processed. The central partition sends
  no further notification to the port until the answer has arrived.
* The port's own detection takes the standard queues in turn. A standard queue
  above ``INPUT_THRESHOLD`` whose front descriptor is known (its oldest packet
  not yet requested) asks for the one-hop key of that packet's egress port,
  with the queue's VC. It allocates only while the set has two free entries.
  It can name a cold egress port, since a standard queue also grows behind
  an output that is only busy, and beside a hot spot such detections of cold
  flows that draw their egress port per packet filled every way of the
  root's set. The last free entry therefore stays for the central
  partition's notifications and the downstream messages, whose roots rest on
  the backlog of the whole tile or of the downstream switch.
* Occupancy is the select count minus the dequeue count. Propagation, Xoff and
  Xon follow the thresholds of the interface note. Xoff and Xon are sent only
  for propagated queues. Each isolation queue registers its compares against
  ``PROPAGATE_THRESHOLD``, ``XOFF_LEVEL`` and ``XON_LEVEL`` as three flags, so
  these decisions follow the occupancy one cycle late.
* Xoff: while the upstream holds fewer than 16 credits on the queue's VC,
  the compare takes ``XOFF_LEVEL`` minus 16 (64 at reset). The upstream
  starts a packet only with credit for all of it, so the packets that it
  starts before the Xoff arrives would otherwise fill the slots that the
  allotment keeps above ``XOFF_LEVEL``, and the VC's other flows would find
  no credit for their longer packets.
* ``XOFF_LEVEL`` is 80 at reset, which keeps 32 of the VC's 112 credits above
  it. An upstream that resumes a held flow after the Xon sends it at up to one
  flit per cycle with plenty of credits, so the early compare does not apply,
  and the packets that it starts before the Xoff arrives can overshoot the
  level by a few flits. With a level of 96 such a queue reached 101 flits,
  which left the VC's cold flows fewer credits than their longest packet of
  16 flits, and a cold flow beside a 4:1 hot spot then kept 94.5% of its
  rate.
* Release: a queue is occupied when its occupancy is not zero or any VC's open
  packet record names it. Its timer counts the cycles in which it is
  unoccupied while the upstream holds at least 16 credits on the queue's VC
  and no flit arrives on the link, holds in other unoccupied cycles, and
  clears when the queue is occupied. The receive stage takes the upstream's credits from its count of
  credits sent and not yet used, with the link open. A tile upstream sends no
  packet on a VC with fewer than 16 credits, and it starts flows that it has
  not isolated first, so an empty queue does not show that its flows have
  ended while the tile holds nearly all the credits of its VC. At
  ``RELEASE_TIME`` the entry is
  freed, a release message is sent upstream if the queue was propagated, and a
  queue with a one-hop key reports its release on ``xq_release`` (egress port
  and VC) so that the central partition clears its root token. The release
  withdraws a pending Xoff. When the Xoff has already left, the release keeps
  a pending Xon, or raises one, because the registered compare can show the
  level below ``XON_LEVEL`` only after the release (``RELEASE_TIME`` 0, or
  ``XON_LEVEL`` 0). The send order puts that Xon ahead of the release.
* Messages are sent one per cycle on ``rx_msg``. Each queue has pending flags
  for isolation, Xoff, Xon and release, which leave in that order for the
  queue. Between queues the lowest queue number goes first. The chosen message
  is loaded into the output register when the register is empty or its
  message is taken in that cycle (``rx_msg_ready`` high), and its pending flag
  is cleared then. A message waits in the register for as long as the
  upstream needs, so none is lost. A queue's number is free for a new
  allocation only when no flag of the queue is pending, so its release is in
  the register, or gone, before the isolation of the next queue can be
  chosen.
* While the ``rx_link_up`` register is low, the pending flags, the
  propagated flags and the Xoff-sent flags are cleared, no isolation falls
  due, and a message in the output register is dropped. Queues that still
  hold more than ``PROPAGATE_THRESHOLD`` flits are propagated again once the
  link is up.
* Downstream messages arrive from the central partition on ``xq_msg``. The port
  keeps a buffer of four and raises ``xq_msg_ready`` while at least two places
  are free.
* A downstream isolation message for a key and VC that the table holds sets
  the entry's record to the message's egress port and queue number and clears
  its Xoff, unless the record already names both. A record of the old number
  is moved because the downstream may send the isolation of a new queue for
  the key before the release of the old one.
* A downstream reset arrives on ``xq_msg`` as kind 8, with the output in the
  top two bits of the egress field (see "Message routing"). It clears the
  valid bit and the Xoff of every record whose egress port is on that output.
  The entries stay allocated and are released by their timers.

Credits
~~~~~~~

Each VC has a credit return count of nine bits, set to the allotment of 112
when the port leaves reset and to 112 less the VC's held flits when the link
reopens. A
read of a flit and a drop each add one, and one credit leaves per cycle while
the count is not zero and the link is open and up. ``rx_ready`` is a flop
that rises in the cycle after the partition's reset register is released.

``rx_credit`` and ``rx_msg_valid`` are flops. Their next values are gated
with the ``rx_link_up`` pin, so neither is high in the cycle after a cycle
with ``rx_link_up`` low, but either can be high in the first cycle in which
``rx_link_up`` is low. A gate from the pin straight to the outputs would not
fit the partition's input and output budgets (460 ps and 512 ps of the
1,023 ps period).

Central partition
-----------------

Allocator and crossbar
~~~~~~~~~~~~~~~~~~~~~~

For each port and output the central partition keeps a FIFO of six requests
(VC, length and ``xq_req_whole``). Each output has credit counts per VC (8 bits, from
``tx{o}_credit`` pulses, down by the packet length at a grant) and two counts
of granted packets, those whose tail has not yet been read at the port and
those whose tail has not yet passed its input register.

* An output may grant the port that holds it again while a packet is in
  flight, for the head request of that port when its VC has credit for the
  whole length. Those
  flits follow the current packet through the same port, so the output stays
  busy without a gap.
* Otherwise, once the holder has drained (below), the output offers itself
  to the first port in its order that has a request it can serve, and the
  port that takes it then holds it for a turn. Ports that are not busy come
  first in that order, and within each group the order is round-robin from
  the port after the holder.
* A turn lasts while the holder has a request that the output can serve, up
  to 64 flits, which keeps the ports' shares fair. It ends early when another
  port has such a request and the holder's latest grant went to another
  output, because the holder reads that packet before its next one for this
  output. The output then changes to the next waiting port in round-robin
  order once the holder has drained.
* Once the holder has drained, the output does not grant it again while
  another port has a request that the output can serve and another output
  holds a request of the holder at the head of its FIFO, with at least 16
  credits on that request's VC. After a grant for this output the holder's
  input arbitration ranks this output last, so the holder would take the
  other output and leave this one idle. The output is handed over instead.
* An output whose holder is about to drain claims the ports that it will
  need. It is about to drain while a packet that it granted is unread at the
  holder, at most 20 of the holder's flits up to its last grant for the
  output have not passed the holder's crossbar input, and another port has a
  request that the output can serve. It then claims every port with such a
  request, the holder included. Without the claims, a waiting port could be
  granted a long packet for another output and stay ineligible for its
  length, so that the output finds every waiting port taken when it changes
  port. The holder is claimed too, because another output may take it in the
  cycle in which its turn ends, before a claim made then can act.
* Each claimed port has a reach: the holder's flits, plus one packet of each
  port that can take a grant and is ranked ahead of the claimed port in the
  output's order. In the cycle after a claim, an output grants a port that
  another output has claimed only a packet that the port reads within that
  reach, less 8 flits: at most 12, 8 or 4 flits for a reach of at least 24,
  20 or 16 flits, at most 2 flits for a shorter one, and any packet for a
  reach of 28 flits or more. The 8 flits cover the holder's flits that may
  pass after the output changes port and those still ahead of the new head
  in a port that is eligible. An output that claims itself, or for which
  requests wait in two ports or more, is not held back by claims, because
  claims on all of its ports would starve it.
* A holder takes the offer of its output before any other when the output
  has requests in other ports and none of them can take a grant now. Its
  round-robin pick could otherwise take another output and leave this one
  with no port to feed it.
* Each port receives at most one grant per cycle. A port takes one of the
  outputs offered to it, round-robin, apart from the holder's case above.
* An output that is not held for a turn and whose holder has drained may
  change port. When no port takes its offer, it has a second chance in the
  same cycle. Every port that received no offer picks, round-robin, one of
  the outputs that may change port and can serve a request of it. Each such
  output grants the first port in its order among those that picked it.
* Each port has a count of the flits granted to it that have not yet passed
  its crossbar input register. A port is granted only while that count is at
  most five. Three of those flits are already read and on their way, so the
  grant reaches the port as it reads its last two flits, and the next packet
  follows without a gap.
* A port is busy while the drain conditions below do not hold for all of its
  granted flits, because a grant to it would then be read later than two
  cycles on. The port reads its packets in grant order, so an output
  reserved by a busy port would stand idle meanwhile. Such a port is offered
  an output only when no port that is not busy can be served.

A head granted to a new port reaches the crossbar input five cycles after the
grant at the earliest (the grant registers of both partitions, the read and
the port's output register). The holder has drained for an output when all
its flits for that output are certain to pass its crossbar input within four
cycles, so the new head follows the last of them with no idle cycle. Since
the port reads in grant order, only the holder's grants up to its last one
for the output count. At each grant the output records the holder's flit
count after the grant and a copy of the holder's grants of the last three
cycles, and then ages both without the holder's later grants. The allocator
takes the rest from the holder's pins:

* the holder's ``xq_read_steady``, after its capture register, is high, so
  no read of a packet that the port knew to be granted pauses until the next
  cycle,
* every packet granted to the holder in the last three cycles, up to its last
  grant for the output, was requested with ``xq_req_whole`` or granted while
  the port's ``xq_output_whole`` for its output was high, because the steady
  flag covers only the grants that had reached the port when it was set,
* at most four of the holder's flits up to its last one for the output have
  not passed its crossbar input, counting the one that passes in this cycle
  as passed,
* the holder's grants of the last one, two and three cycles up to that grant
  hold at most one, two and three flits together, because the port reads a
  granted flit two cycles after the grant at the earliest.

The first two conditions may instead be met by the whole flags alone. Each
port has a bit per output, set when it is granted a packet toward that
output that is known neither by ``xq_req_whole`` nor by ``xq_output_whole``
to be whole, and cleared while the port's flag for the output is high. At
each grant the output notes the granted port's set bits, and the grant's own
output if its packet is not known to be whole, since only those can still
hold a packet without its tail ahead of the grant. It clears each noted
output once the holder's flag for it is high.
When no output is left noted and at least one of the holder's whole flags is
high (which shows bank room), every packet up to the holder's last grant for
the output is whole. A packet granted to the holder later for another output
therefore no longer holds the change of port.

The holder has also drained when every packet granted on the output has been
reported read by ``xq_tail_valid`` (after the capture register, with the
report of this cycle counted). The last tail then reaches the crossbar input
in the next cycle. This second rule serves only a holder whose reads may
still pause (``xq_read_steady`` low), and the new head then arrives three
cycles after the last tail. A pause inside the holder's packet therefore only
delays the change of port. A pause inside the new holder's first packet
leaves idle cycles inside that packet at the output, which the interface note
allows, and its own turn ends by the same rules.

The crossbar registers each port's flit at its input and each output's flit
at its output. Each input register also holds the output that its flit
names, decoded, and each output takes the flit of the port that names it.
The sending port can change from one cycle to the next, while the last flits
of the previous holder are still arriving. The change-of-port rule lets at
most one port send toward an output in a cycle and keeps each packet whole
at the output. The
credit flag ``xq_credit_ok[o*4+v]`` is high while output o holds at least 16
credits on VC v beyond the flits of the requests for VC v that wait in its
FIFOs. A port then rarely issues a request that would stand at the head of a
FIFO without credit and hold up the requests of other VCs behind it. The
flag is computed from the registered counts, one cycle after them. ``tx_link_up`` is a flop that rises after reset. The error
mark of a flit (``xq_flit_error``) is kept with tail flits only and leaves on
``tx{o}_error``.

Downstream reset
~~~~~~~~~~~~~~~~

``tx{o}_ready`` and ``tx{o}_credit`` pass the top's input station and the
allocator's capture register together, so the credit pulses of a cycle are
judged by the ready level of the same cycle. While the captured level is
low, the output's credit counts and flags are held at zero and the pulses are
dropped.

An output discards while its captured ready level is low, and afterwards
until its count of granted packets in flight is zero. Discarding means:

* every flit that stands in the crossbar input register for the output is
  dropped instead of being taken into the output register,
* the output grants nothing, since a new packet would use credits of the
  downstream that was reset.

The ports are not told of the discard. They read their granted packets out
at their own rate, so the other outputs of a port keep their flow. Dropped
flits still pass the crossbar input, so they leave the backlog counts and
close their packets in the allocator as sent flits do. They are counted in
``DISCARDED_FLITS`` and not in ``FLITS_OUT``. The message router tells the
ports that the downstream has lost its queues (see "Message routing").

With the input station, the capture register, the crossbar output register
and the output station, a flit can still reach the pins in the first four
cycles in which the pin is low, and none after. Packets granted before the
output saw the low level are dropped from that point to their tail, whether
they had started or not. After the discard the output grants again on the
credits that the downstream has returned since it came up, so the next flit
at the pins is a head.

Detector
~~~~~~~~

Sixty-four backlog counters of 11 bits (up to four ports of 448 flits and
their read pipelines) count the flits held in the four ports
toward each egress port. Each cycle they add the enqueue events of the four
ports and subtract the flits passing the crossbar inputs. An egress port whose
counter exceeds ``OUTPUT_THRESHOLD`` is a congestion root. When port p sends
an enqueue event toward a root e on VC v, the root token (p, e, v) is clear,
detection is enabled and no notification to p is unanswered, the central
partition sends p a notification for e and v (``xq_enqueue_vc`` to
``xq_notify_vc``) and sets the token. There are 1,024 tokens, one for each
port, egress port and VC, so that a root reached on several VCs is isolated on
each of them. The token clears when p answers that notification with a drop
or reports the release of its queue for e and v (``xq_answer_vc``,
``xq_release_vc``).

Notifications have their own wires and are never lost. The port holds the
one notification that may be unanswered in a register until its allocation
stage takes it, and it answers every notification. A notification answered
as dropped clears its token, so the detector notifies again at the next
enqueue event toward the same root, which is its own retry rule.

Message routing
~~~~~~~~~~~~~~~

A message on ``tx{o}_msg`` names its target port. The tile takes a message
in a cycle in which the pins show ``tx{o}_msg_valid`` and ``tx{o}_msg_ready``
high, and the input station passes only messages so taken. Each output has
an eight-entry buffer that keeps bits 63 to 25 of its messages, the bits
below being zero in every kind.

The buffer's ready flop is high while at least five places stay free after
the cycle's arrivals and departures. When the flop is set, four messages may
still come that the count does not hold: one in the capture register, one in
the input station, one at the pins, and one at the pins in the next cycle,
which the new level governs through the ready station. The fifth place keeps
the buffer from filling, so that the position of a downstream reset (below)
is never mistaken for a full buffer. The ready station is low during a core
reset.

The router captures each output's ready level from the input station in step
with the messages. A downstream reset takes no entry. Each output has a
pending flag, the buffer position at which the reset falls due and a mask of
the ports that have taken it. A fall of the captured level sets the flag and
records the tail position before the message captured in the same cycle, if
there is one, so that message stays behind the reset. The reset falls due when
the head reaches that position, and the messages from there on wait until all
four ports have taken it. Every port therefore sees the reset after each
message of that output taken before the fall and before each one taken from
the cycle of the fall on. A second fall before the reset is done moves it to
the new tail position and clears the mask, since the messages between the two
falls come from a downstream that is reset again. A port that has already
taken the earlier reset takes it once more at the new position.

The reset is offered to all four ports as a message of kind 8 with the output
number in bits 32 and 31 (the top of the egress field). Each port takes it
once, and several may take it in the same cycle. A message of kind 8 at the
pins is stored as kind 0, which the ports ignore.

Each port takes the buffer heads that name it in round-robin order among the
outputs, one message a cycle, while its registered ``xq_msg_ready`` is high.
A message names one port, so it is taken by at most one port in a cycle.
The chosen message is registered toward the port. A head whose port is not
ready holds back the messages behind it in the same buffer. No message is
dropped, and messages from one output to one port keep their order.

Throughput
----------

The rates of the interface note rest on three parts of the design:

* Back-to-back packets of one port and output pair: the descriptor FIFOs
  (four entries for a standard queue, two for an isolation queue), six
  outstanding requests per output and grants to the holder for the cycle
  after its current tail (DR-3).
* A backlog beyond a queue's descriptor FIFO: the link walkers, each with a
  pool of eight words shared by both banks, which push the flagged
  descriptors ahead of the reads (DR-19, DR-23).
* A change of port on an output: the hand-over before the holder's last
  tail is read, on ``xq_read_steady``, ``xq_req_whole`` and
  ``xq_output_whole``.

The bench list gives these figures on the RTL and bench of commit a6203fb:

.. list-table::
   :header-rows: 1

   * - Test
     - Traffic
     - Window
     - Result
   * - ``workload``, line rate
     - permutation traffic, each length from 1 to 16 and mixed lengths
     - 160 cycles per length (512 for mixed lengths) on every link and output
     - 100.00% at all eight seeds
   * - ``stall_backlog``
     - link 0 to output 1, credits held until 64 packets or 256 flits wait,
       then returned
     - 1,000 cycles from the first flit that leaves after the pause
     - 100.00% on link 0 and output 1 at 1, 2, 5 and 16 flits
   * - ``stall_one_bank``
     - 56, 64 or 112 VC0 flits, the first 56 in the bank not being read,
       released while link 0 runs at full rate
     - output 0 from its first flit to the last of the backlog
     - 100.00% at 1, 2, 4 and 16 flits
   * - ``output_contention``
     - all four links toward one output at full rate, 128 credits per VC
       downstream
     - 2,000 cycles once every port holds at least 64 flits toward the output
     - 100.00% at 1, 2, 5 and 16 flits and at mixed lengths
   * - ``stall_isolated``
     - 112 one-flit packets, the later part moved into an isolation queue by
       the port's own detection
     - output 0 from its first flit to the 112th
     - 100.00%
   * - ``workload``, victims
     - egress port 5 offered four times its drain rate, cold flows beside it
     - 2,500 cycles (2,000 with cold flows on the victim's output)
     - 100.00% on the other outputs at all eight seeds, 95.64% lowest on the
       victim's output
   * - ``stall_write_bank``
     - 56, 64, 80 or 112 one-flit VC0 packets behind a VC1 backlog in an
       isolation queue of the same walker, the later part in the bank that
       takes every write
     - output 0 from its first flit to the last of the backlog
     - 100.00% in every round
   * - ``stall_two_runs``
     - 16 to 52 one-flit VC0 packets laid out as a run in one bank and then
       a run in the other
     - output 0 from its first flit to the last of the backlog
     - 100.00% in every round
   * - ``stall_three_runs``
     - 42 to 51 one-flit packets, about a third of them VC0, then VC0 in
       runs that take the banks in turn, three to five runs
     - output 0 from its first flit to the last of the backlog
     - 100.00% in every round
   * - ``stall_short_runs``
     - the same with four to six runs of one to four words
     - output 0 from its first flit to the last of the backlog
     - 100.00% in every round
   * - ``granted_elsewhere``
     - packets of 1 to 16 flits toward output 2 from three ports, two of
       them also toward output 0
     - 5,000 cycles, counting cycles in which whole packets wait in two ports
     - 100.00% in every round
   * - ``full_load_contention``
     - four links toward output 1 at full load, two of them also toward an
       output with one source
     - 5,000 cycles, counting cycles in which whole packets wait in two ports
     - 99.96% lowest (drawn lengths), 100.00% at 16 flits
   * - ``partial_load_contention``
     - three or four links toward one output at 0.85 to 0.95, the other
       outputs with one source each, 25 rounds
     - 5,000 cycles, counting cycles in which whole packets wait in two ports
     - 100.00% in every round
   * - ``hot_spot_drawn``
     - a 4:1 hot spot on one egress port, cold flows that draw their egress
       port per packet, four draws
     - 6,000 cycles after 2,500 of settling
     - 97.93% for the worst cold flow
   * - ``hot_spot_spread``
     - the same with one cold flow spread over three outputs, two draws
     - 6,000 cycles after 2,500 of settling
     - 98.83% for the worst cold flow
   * - ``hot_spot_cold_mixed``
     - a 4:1 hot spot on egress port 62 beside eight cold flows that share
       their outputs, one draw of the generators' phases
     - 6,000 cycles after 2,500 of settling
     - 98.57% for the worst cold flow

On the same commit none of the 180 draws of ``hot_spot_drawn`` (twelve
draws at each seed from 1 to 15, ``make hot-spot-draws``) falls below 95%
(95.94% lowest). Three rules still fail in cases outside the bench list,
which ``make open-misses`` runs (verification notes, "Open misses"): a flow
toward an output that only its port feeds keeps 83.33% of its rate beside
an output at full load (``single_feed_rate``), a cold flow beside a hot spot
keeps 64.70% to 88.40% in three draws of ``hot_spot_cold_mixed``, and an
output under contention misses 99.9% by up to 18 idle cycles in rounds of
``contention_taken_offer``, and by one or two in some rounds of
``partial_load_contention``, ``granted_elsewhere`` and ``single_offer`` run
alone.

After the credit pause of ``stall_backlog`` the first flit leaves 15 to 25
cycles after the downstream starts to return credits, one per cycle and VC,
because a packet is granted only with credits for all its flits and then
passes the grant and read stages. Every port of ``output_contention`` still
held 98 to 112 flits toward the output at the end of each window in run
21's bench, so the output has work in every cycle (not measured again
since).

In ``stall_isolated`` the standard queue of VC0 holds the first packets and
an isolation queue the rest. The isolation queue makes its first request in
the cycle after the standard queue's last, and its walker has filled its
pool during the pause, so the output carries 112 flits in 112 cycles. Two
rules make this so: a marker is met when its packet is requested, and a new
queue takes a free way outside the walker group of its VC's standard queue,
whose waiting flag clears in the cycle of the last marked request. The table
gives ``stall_isolated`` without them, measured with 128 credits per VC
(commit c409382):

.. list-table::
   :header-rows: 1

   * - Design
     - ``stall_isolated``
     - Cause of the idle cycles
   * - markers met when read (release 1.0)
     - 95.52%
     - the first request waits for the marked packet's read
   * - markers met when requested, lowest free way
     - 95.52%
     - queue 8 shares walker 0 with the standard queue, which keeps it
       until its last scanned word is read
   * - as above, way outside the standard queue's walker group
     - 99.22%
     - the waiting flag cleared one cycle after the last marked request
   * - as above, flag cleared in the cycle of that request
     - 100.00%
     -

Top
---

Register port
~~~~~~~~~~~~~

In the register domain a request is captured into held registers (write,
address, data) and a request level is raised. The level crosses into the core
domain through a two-flop synchronizer. The core side decodes the target,
sends a one-cycle ``cfg_valid`` to the selected partition or serves its own
registers, waits for ``cfg_ack``, captures ``cfg_rdata`` into a held register
and raises an acknowledge level. That level crosses back through a two-flop
synchronizer. The register side then pulses ``reg_ack`` with the held data and
drops the request level, and the core side drops its acknowledge level when it
sees the request level low. The held address, data and read data cross as
qualified data. A register reset drops the request level.

The core reset leaves the acknowledge level, the held read data and the
request synchronizer alone, because the register side may already have the
acknowledge in its synchronizer. A request whose acknowledge rose before the
reset is therefore answered with the data taken then, and its acknowledge
falls only when the core side sees the request level low, as without a reset.
A request whose access the reset cuts short raised no acknowledge, so it is
carried out again after the reset against the reset values. The core side
starts an access only while its acknowledge level is low, and it loads the
held read data only in the cycle in which it raises that level. The read data
therefore never change while the register side can see the acknowledge, in
any combination of the two resets.

A request level that falls while the core side runs an access means a
register reset. The core side finishes that access, so a write may take
effect, but raises no acknowledge for it, and it starts the next request only
once the access is over. An acknowledge can therefore rise for an abandoned
access only in the cycles before the core side sees the level low, and it
falls one cycle after. That is about three core cycles after the register
side drops its level, and the register side takes its first request at the
earliest three ``clk_reg`` cycles later, so a stale acknowledge never meets a
new request level.

The signals that cross between the clock domains are:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Kind
   * - ``request_level``
     - ``clk_reg`` to ``clk_core``
     - level, two-flop synchronizer in ``qm_config_bus``, which the core
       reset does not clear
   * - ``held_write``, ``held_address[15:0]``, ``held_wdata[31:0]``
     - ``clk_reg`` to ``clk_core``
     - data, stable while ``request_level`` is high
   * - ``acknowledge_level``
     - ``clk_core`` to ``clk_reg``
     - level, two-flop synchronizer in ``qm_register_port``
   * - ``held_rdata[31:0]``
     - ``clk_core`` to ``clk_reg``
     - data, loaded as ``acknowledge_level`` rises and stable until the
       register side has dropped ``request_level``, also through a core reset

The configuration bus toward each partition is ``cfg_valid``, ``cfg_write``,
``cfg_address`` (8 bits) and ``cfg_wdata``, registered at both ends, and the
partition answers with a one-cycle ``cfg_ack`` and ``cfg_rdata``.

The top serves ``IDENTITY`` and ``SCRATCH`` itself. ``IDENTITY`` holds the
block identity (0x51 and 0x43 in bits 31:16) and the design revision (0x01 in
bits 15:8) from the RTL constant ``IDENTITY_VALUE``, and the metal revision in
bits 7:0. The metal revision comes from ``qm_metal_revision`` in
``qm_config_bus``, which is kept through synthesis as eight tie cells, one for
each bit, so that it can be changed by the metal layers alone. It is 0x00
until such a change, so ``IDENTITY`` reads 0x51430100.

The cells of bit N in the layout are:

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind at 0x00
     - Output
   * - ``metal_revision_N``
     - ``TIELOx1_ASAP7_75t_R``
     - drives the net ``metal_revision_N_net`` into the read multiplexer of
       ``held_rdata[N]``
   * - ``metal_revision_N_opposite``
     - ``TIEHIx1_ASAP7_75t_R``
     - open

The opposite tie abuts its bit's tie in the same row. All sixteen cells are
placed after global placement, stay fixed from then on and are under
dont_touch, with the eight nets, so repair, the clock tree, routing, the ECO
and the fill leave them as they are. In the trial build on branch
``revision`` the eight pairs lie side by side in one row at about
(163.4, 129.1) um from the tile's southwest corner.

To set bit N to 1, dont_touch is lifted from the pair and the net, the net
``metal_revision_N_net`` is taken off the ``L`` pin of ``metal_revision_N``
and put on the ``H`` pin of ``metal_revision_N_opposite``, dont_touch is set
again and the net is routed again. The cells keep their names, and the former
tie is left with its output open. A bit is set back to 0 the same way. Only
the wires and vias of the changed nets move, in V1, M2, V2 and M3 beside the
pair in that build. The cells, their places, their own M1 and the fill stay,
so the sign-off's frozen check of such a change keeps ``base_layers``. The
low byte of ``IDENTITY_VALUE`` takes the new value in the same change, so that
the RTL and the layout agree again. The flow's ``top-metal-revision`` target
makes such a change on a copy of the handed-off layout and checks the value
that it then sets.

Stations
~~~~~~~~

The tile outputs (``tx{o}_valid`` to ``tx{o}_link_up`` and
``tx{o}_msg_ready``) are registered once in the top, north of the central
partition, on their way to the pins, and the tile output inputs
(``tx{o}_ready``, ``tx{o}_credit`` and ``tx{o}_msg``) once on their way in.
The output station drives ``tx{o}_error`` only together with a valid flit. A head flit
transferred on a link in cycle 0 is at the tile output pins in cycle 11
without contention, which leaves two cycles of the 13 for stations on long
routes.

Resets
~~~~~~

Each reset pin passes a two-flop synchronizer of its own clock in the top. The
core reset reaches the partitions as ``rst_core_n``, where it is registered
once more.

Clock gating and scan
---------------------

The wide data registers are clocked through ``qm_clock_gate`` with their valid
as enable: the receive and lookup data registers and the output register of
each port, the crossbar input and output registers, and the top's output
stations. The gate's test enable is ``scan_en``. SRAMs, clock gates and
synchronizers are behind wrappers (``qm_sram_256x128``, ``qm_sram_256x32``,
``qm_clock_gate``, ``qm_sync`` and ``qm_reset_sync``).

In the port partition, synthesis also gates the clock of every other register
group of eight bits or more that shares an enable (the walker pool, the
request FIFOs and waiting entries, queue heads and tails, next-descriptor
links, counters, the isolation table's entries and the like), with the kit's
``ICGx1`` in place of the group's hold multiplexers; in release 1.2 that gave
546 gates over 3,792 of the 6,522 flops, beside the 768 behind the RTL's own
gates. The gated registers load in the same cycles as in the RTL: the
equivalence proof of the synthesized netlist against the RTL takes the gates
as enables. The layout flow puts each such gate's test enable on ``scan_en``
with the scan flops, so that shift clocks every register. This takes the port
to 52% utilization in its outline at the floorplan (see the floorplan note,
"Utilization"). The central partition and the top keep only the gates of the
RTL.

Every flop but the spare flops is on a scan chain, stitched by location per
partition and per clock domain. Each partition has two chains, and the top one
per clock. The top's core clock chain takes the flops behind each clock gate as
one run, so that it crosses between branches of the clock tree only where a
run ends. The RTL declares the scan ports, and a partition's ``scan_out`` is
tied low until the chains are stitched in the layout.

Spare cells
-----------

Every level carries clusters of spare cells, so that a late fix can be made
by a change of metal alone while the base layers stay as built (the sign-off
command's frozen check with ``keep = ["base_layers"]``). Each cluster holds
the cells below, all in RVT (``_ASAP7_75t_R``), the threshold that most of
each level's logic uses, the top included.

.. list-table:: One spare cluster (1.633 um2)
   :header-rows: 1

   * - Instance
     - Master
     - Use in a fix
   * - ``spare_NN_flop_a``, ``spare_NN_flop_b``
     - ``DFFHQNx1``
     - a register (``D``, ``CLK``, ``QN``)
   * - ``spare_NN_nand``
     - ``NAND2x1``
     - two-input NAND
   * - ``spare_NN_nor``
     - ``NOR2x1``
     - two-input NOR
   * - ``spare_NN_inv_a``, ``spare_NN_inv_b``
     - ``INVx1``
     - inverters
   * - ``spare_NN_buf``
     - ``BUFx2``
     - buffer
   * - ``spare_NN_aoi``
     - ``AOI22x1``
     - AND-OR-invert
   * - ``spare_NN_oai``
     - ``OAI22x1``
     - OR-AND-invert
   * - ``spare_NN_ao``
     - ``AO22x1``
     - AND-OR, and with an inverter a 2:1 multiplexer
   * - ``spare_NN_xor``
     - ``XOR2x2``
     - exclusive OR
   * - ``spare_NN_tiehi``, ``spare_NN_tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - constants
   * - ``spare_NN_tie``
     - ``TIELOx1``
     - holds the cluster's inputs

The kit has no multiplexer cell. A 2:1 multiplexer ``Y = S ? B : A`` is
``AO22x1`` with ``A1 = A``, ``A2`` on ``S`` through ``INVx1``, ``B1 = B`` and
``B2 = S``, all in one cluster. ``XOR2x2`` is used because it is smaller than
``XOR2x1`` in this library (0.160 against 0.175 um2). None of these masters is
in the flows' ``DONT_USE_CELLS``, which bars the small xp cells, the flops
without a scan twin and ``DFFHQx4``.

Every signal input of a cluster, the flops' ``D`` and ``CLK`` included, is on
the net ``spare_NN_tie_lo`` of its own tie cell, and no output is connected.
The spare flops are therefore off the clock tree and on no scan chain. The
gates, the tie cells and the tie nets are under ``dont_touch``. The flops are
not, because a flop under ``dont_touch`` stops the clock tree builder. Every spare is on the level's ``VDD`` and ``VSS``.

The clusters are placed after global placement and legalized with the rest
of the logic. In a partition they stand on a square grid over the rows that
no macro or halo covers, one in each grid square, at the free row point
nearest the centroid of the square's free rows. At the top they follow the
top's own logic (the output stations ``u_station*``, the register port, the
configuration bus and the reset synchronizers), one in each grid square that
holds such cells, at the free row point nearest their centroid. A further
cluster goes wherever a row (partition) or a top logic cell would still lie
more than 22 um from a cluster. The bound that verification holds is 25 um
from the centre of the nearest cluster, which leaves 3 um for legalization.

.. list-table:: Spare clusters per level
   :header-rows: 1

   * - Level
     - Grid (um)
     - Clusters planned
   * - ``qm_port``
     - 32
     - 24
   * - ``qm_central``
     - 18
     - 35
   * - ``qm_tile``
     - 30
     - 17

The check holds each level to at least its planned clusters. Run 17 placed
exactly those in the partitions and 24 at the top, where the grid squares
that hold the top's logic depend on its placement and the reach rule adds
the rest. The floorplan note gives the counts, areas and distances ("Spare
clusters"). The port's spares must fit the 52% utilization at the floorplan
(the floorplan note, "Utilization"), which leaves it about 49 um2, so its
grid is the widest of the partitions. The top's count is set by the reach bound,
because its own logic is thin and spread along the channels north and south
of the central partition.

