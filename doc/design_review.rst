Design review
=============

The plan was reviewed before design work against the requirements alone. Each
finding was worked as a concrete case, the plan was changed, and a test or run
covers it. Later changes to the architecture get the same review. The change
of DR-12 was reviewed again against the requirements and the plan alone, which
gave DR-13 to DR-16. A second review of the plan gave DR-17 to DR-20, and its
first case, packets of two VCs interleaved in one isolation queue, is DR-12.
The link walkers and the early hand-over were reviewed against the
requirements, the specification and the change alone, which gave DR-21 to
DR-32 below.

The last column gives the state at release 1.1 (commit 9e54f76), whose RTL
meets the markers at the request (commit c409382). Every run of the bench
list passes there, in every level's release run and in gate-level
simulation of every level's netlist (run 14), again at release 1.2
(commit 0699def, run 16), whose RTL is the same, and at release 1.3 (run 17),
whose RTL adds only the metal revision module. A finding is closed when
its fix is in the design and the runs that cover it pass. At release 1.0
(commit 44c2be0) the stall run failed on ``stall_isolated`` alone (DR-22).
The layout findings (DR-9 to DR-11) were judged on run 07, whose layout
predates the link walkers and the early hand-over.

.. list-table::
   :header-rows: 1
   :widths: 6 31 8 27 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - Bank B holds about 250 flits that cannot leave while a 16-flit packet
       in bank A is read. A flit arrives every cycle and must go to B, which
       is full after six cycles. A "freer bank" rule also fills B at 314 of
       512 slots when hot and cold flits alternate.
     - high
     - Each queue alternates its flits between banks in cycles without a read.
       If the bank not being read is full, the write takes the read bank and
       the read skips that cycle. Flits carry a valid bit, so a read may pause
       inside a packet. Each link is credited 448 of the 512 slots, so that
       both banks keep free slots while the link and the output run at full
       rate.
     - bench runs ``test=bank_pressure`` and ``test=full_port_drain``,
       pipeline model
     - closed
   * - DR-2
     - Packets A and B of eight flits arrive interleaved on two VCs, one flit
       every other cycle. Flit 4 of A is read in cycle 10 and written in
       cycle 11.
     - high
     - A flit is read only after it has been written. An output is held until
       the tail passes, so gaps inside a packet are legal.
     - bench runs ``test=order`` and ``test=bank_pressure``,
       pipeline model
     - closed
   * - DR-3
     - The request and grant loop is four register stages. With one request
       per output and the next descriptor known only from a link word, a port
       sends one packet every L+5 cycles (25% for one-flit packets).
     - high
     - Descriptors are captured at lookup into a FIFO per queue, six requests
       may be outstanding per output, and the central partition chains grants
       to the port that holds an output.
     - bench run ``test=workload`` (``FIGURE line_rate_pct``, 100.00% at
       eight seeds). The pipeline model leaves the request and grant delay
       out.
     - closed
   * - DR-4
     - Port 2's only request for output 0 is a 16-flit VC0 packet without
       credit, and the VC1 packet behind it waits for 50 cycles or more.
     - medium
     - A queue is eligible only while its output has credit for a
       maximum-length packet on the packet's VC (credit flag per output and
       VC).
     - bench runs ``test=workload`` (victim part, 100.00% at eight seeds)
       and ``test=no_isolation``
     - closed
   * - DR-5
     - With four keys in a set, egress 20 becomes a root, the notification is
       dropped and token (1, 20) stays set, so port 1 is never notified again.
     - medium
     - Every notification is answered with allocated, present or dropped, and
       a drop clears the token.
     - bench run ``test=xon_xoff``,
       message model
     - closed
   * - DR-6
     - A marker holding slot (A,17) misses the read issued in the allocation
       cycle. The slot is reused for the new queue's first flit, which then
       waits for itself for ever.
     - high
     - Markers are counts of selected and dequeued flits per queue, never slot
       addresses.
     - bench run ``test=isolation``,
       pipeline model
     - closed
   * - DR-7
     - A core reset alone discards 100 held VC0 flits without returning
       their credits, so VC0 on rx0 stops for good after 28 more flits.
     - high
     - ``rx_ready`` low means link down, the upstream clears its counts and
       the whole allotment is returned when the link comes up. Tile outputs
       start at zero credits with ``tx_link_up``. Orphan body flits are
       dropped and counted.
     - bench runs ``test=core_reset`` and ``test=malformed``
     - closed
   * - DR-8
     - Isolation queue 5 is empty and its timer expires in cycle t+1, while a
       head flit selected it in cycle t. The flit is stranded, or the queue is
       reused for another key and the flow's order breaks.
     - high
     - A queue is occupied from queue select (select count above dequeue
       count) and while any VC has a packet open into it.
     - bench run ``test=isolation``,
       pipeline model
     - closed
   * - DR-9
     - The top's registers hang from H-tree nodes and are clocked 150 to 250
       ps before the partitions' flops, so every top-to-partition path needs
       about 180 ps of hold delay.
     - high
     - The top's registers hang from taps of their own through local trees
       built to the partition trees' insertion.
     - tap report (skew 95.3 ps at SS) and flat timing across both levels
       (paths between partitions +90.5 ps hold at FF)
     - closed on run 07
   * - DR-10
     - With VDD and VSS bumps alternating on one 50 um grid, each rail's bumps
       are 70 to 100 um apart and the drop reaches about 5%.
     - high
     - Bumps of each rail on a 50 um grid, offset by half a pitch, each bump's
       footprint on the M9 straps as a source. The 2.5% limit is split into
       0.5% per partition and 2.0% at the top.
     - static IR drop at each level in sign-off (port 0.38%, central 0.25%,
       top 0.85%)
     - closed on run 07
   * - DR-11
     - SRAM inputs need 50 ps of hold at every corner, about five buffers per
       input, plus scan shift hold, against 10% of the cell area.
     - medium
     - The macros' clock pins are taken about 50 ps ahead of the port's flops
       and hold-buffer area is budgeted per source.
     - hold-buffer share of cell area (port 1.3%, central 4.2%, top 3.0%)
     - closed on run 07
   * - DR-12
     - Packets of two VCs of one flow are open into one isolation queue at
       once. Its single list then holds their flits interleaved, and a head
       diverted to its standard queue overtakes, or is overtaken by, the
       flow's packets in the isolation queue.
     - high
     - Each isolation queue serves one VC. Its entry holds a VC, the lookup
       matches it, allocations carry it, and the markers are taken on the
       standard queue and the shorter keys of that VC.
     - bench runs ``test=order`` and ``test=isolation``, smoke sweeps of
       the port with four VCs interleaved
     - closed
   * - DR-13
     - With sets chosen by the first hop alone, one root reached on four VCs
       takes all four ways of its set. A downstream isolation message for a
       longer key of that root is then dropped, and a second root in that set
       cannot be isolated.
     - high
     - The set is the first hop plus the VC, modulo the number of sets, so a
       root's VCs spread over both sets while a key and its prefixes of one
       VC share a set.
     - bench run ``test=xon_xoff``
     - closed
   * - DR-14
     - With one root token per port and egress port, a notification for VC0
       sets the token and VC1 is never notified. With the port's own
       detection off, VC1's victims stay behind hot packets and miss 95%. A
       release of the VC1 queue clears the token while the VC0 queue lives.
     - high
     - One token per port, egress port and VC (1,024 flops). Answers and
       release reports carry the VC.
     - bench runs ``test=isolation`` and ``test=workload``
     - closed, last case not checked
   * - DR-15
     - A message's VC was undefined. If the fabric moved packets between VCs,
       a downstream isolation message would allocate a queue on a VC that the
       flows do not use here.
     - medium
     - The VC of a message is the VC that its flows use on this switch's
       receive links, and the fabric keeps a packet on one VC.
     - interface note, "Congestion messages"
     - closed
   * - DR-16
     - Four outputs send twelve messages for one port in three cycles. The
       eight-entry buffer drops one, and a lost Xon keeps a queue stopped
       until the downstream queue is released.
     - low
     - Both message channels are valid/ready, with ``tx{o}_msg_ready`` and
       ``rx{p}_msg_ready``. The central partition buffers eight messages per
       output and raises ready only with room for those in flight, so no
       message is dropped.
     - bench runs ``test=message_storm`` and ``test=xon_xoff``
     - closed
   * - DR-17
     - The upstream switch is reset alone while port 0 forwards the fourth
       flit of a 16-flit packet. The link has no state input, so the port
       sees only an idle link, output 1 is held for a tail that never comes,
       and the upstream restarts with no credits that the port would return.
     - high
     - ``rx{p}_link_up`` input. When it falls, the port closes each open
       packet with filler flits up to its length, the last an error-marked
       tail (``tx{o}_error``). A packet may start only with credits for all
       its flits, so the fillers always fit. When it rises, each VC returns
       its allotment (112) less its occupied slots. The mirror case is ``tx{o}_ready``, which
       discards what an output had granted while its downstream is in reset.
     - bench tests ``upstream_reset`` and ``downstream_reset``
     - closed
   * - DR-18
     - Four outputs deliver Xon, Xoff, isolation and release messages for one
       port in the same cycles with no flow control on the message channel.
       A lost Xon leaves its isolation queue in Xoff for good.
     - high
     - As DR-16. The port sends upstream messages from per-queue state, so a
       held ``rx{p}_msg_ready`` delays them and loses none. The message model
       already took the channel as lossless.
     - bench runs ``test=message_storm``, ``test=order`` and ``test=churn``
       (random ``rx{p}_msg_ready``)
     - closed
   * - DR-19
     - One-flit packets arrive at full rate for one output and a credit pause
       leaves 64 of them queued. Descriptors beyond the FIFO come only from
       the link words of read tails, so the backlog drains at about one
       packet per five cycles while input continues at full rate.
     - medium
     - Four link walkers, each for a standard queue and a fixed group of
       isolation queues, prefetch link words from idle link macros into a
       pool of eight words that both banks share, so the reads no longer
       take a link access and a scan pushes the flagged descriptors ahead of
       them. An output also passes to the next port before the holder's last
       tail is read (the early hand-over), so a backlog spread over several
       ports drains without idle cycles.
     - bench tests ``stall_backlog`` (100.00% after the stall at 1, 2, 5 and
       16 flits) and ``output_contention`` (99.90% at mixed lengths,
       100.00% in the other phases), and the pipeline model
     - closed
   * - DR-20
     - A read is in flight in the core domain when the register domain is
       reset alone. A write issued in the first cycle after the reset takes
       the read's acknowledge and is lost.
     - medium
     - An access whose request level falls while it runs is finished in the
       core domain but raises no acknowledge, and the next request starts only
       after it. The bench did not reproduce the lost write on the earlier
       design, so the test shows the rule holds but not that it caught the
       fault.
     - bench run ``test=reg_inflight_reset``
     - closed, fault not reproduced

Link walkers and early hand-over
--------------------------------

Seven findings are cases that the bench now runs. The other five are notes on
margins and on the text. The throughput rule that DR-22 and DR-23 test is the
specification's: a queue's backlog drains at one packet per cycle for packets
of 1 to 16 flits, whether it built up behind a credit pause or not.

.. list-table::
   :header-rows: 1
   :widths: 6 44 20 30

   * - ID
     - Finding
     - Test or run
     - State
   * - DR-21
     - The text does not say what happens to a fetch whose word the read takes
       in the cycle it arrives (a read of word n frees the bank's link macro,
       the walker fetches n' in the same bank, and n' is read in the next
       cycle). A stored copy would stay in the pool as a stale word. The RTL
       counts a fetch in flight as a pool entry and does not store such a
       word. A drop of the pool while a fetch is in flight is the same case.
     - ``walker_drain``
     - passes, and the text of "Link walkers" is unchanged
   * - DR-22
     - A stall backlog of 128 one-flit packets toward egress port 5 with the
       default ``INPUT_THRESHOLD`` of 64 is split by the port's own detection,
       and the half in the isolation queue drains at about one packet per six
       cycles, because isolation queues have no walker.
     - ``stall_isolated``
     - passes at 100.00% since c409382, which meets a marker at the
       request and gives the isolation queue a walker other than its
       standard queue's (run 14). It failed at 95.52% at release 1.0,
       because the first request waited for the marked packet's read
       (30.33% before the walkers took isolation queues, 80.00% before the
       shared pools).
   * - DR-23
     - A VC0 backlog written every other cycle while VC1 is read at one flit
       per cycle lies in one bank, so its walker keeps only three words ahead
       of the reads. It is released with the link at full rate toward a held
       output.
     - ``stall_one_bank``
     - passes at 100.00% for every length since the bank limit of
       3a1d43a (64.00% for one-flit and 65.98% for two-flit packets before
       the shared pools). Its run failed on ``stall_isolated`` at release
       1.0 and passes since c409382.
   * - DR-24
     - A scan and a read of the same flagged word in one cycle could push its
       descriptor twice.
     - ``walker_scan``, with the RTL's assertions on refill pushes and the
       missing count
     - passes
   * - DR-25
     - The text does not say whether the missing count falls in the cycle of
       a read's push or after it, which matters when a new head of an
       isolation queue with a full FIFO reaches the lookup in the cycle after
       the flagged tail is read.
     - ``iso_refill``
     - passes
   * - DR-26
     - The reserved slot in the steady-flag rule was not defined. Two ports
       could send toward one output in one cycle if a read were skipped after
       the flag was raised.
     - ``full_resume``, with the crossbar's assertion of one port per output
     - passes, but no read was skipped in the test, so the flag's bank
       condition was not exercised
   * - DR-27
     - The drain conditions could be read per port or per output. Port 0
       holds output 0, output 1 grants it a two-flit packet whose tail is
       not yet written, and output 0 grants it a one-flit packet two cycles
       later while port 1 waits for output 0.
     - ``handover_gap``
     - passes
   * - DR-28
     - The hand-over constants assume no station between a port and the
       central partition.
     - no test, because the stations of the RTL sit at the tile outputs only
     - note
   * - DR-29
     - A single walked queue with alternating banks has zero or one cycle of
       slack.
     - ``stall_backlog``
     - note, passes at 100.00% for every length
   * - DR-30
     - A walker that starts with empty buffers under a full-rate read and
       write does not fetch until the reads leave a gap.
     - ``walker_drain`` starts a walker in the middle of a drain
     - note
   * - DR-31
     - The table of bank cases leaves out a read whose link word comes from a
       tail register.
     - ``walker_drain`` and ``walker_scan`` drain their queues to the last
       flit
     - note, the table is unchanged
   * - DR-32
     - ``xq_read_steady`` is one flag per port, so a cut-through packet for
       any output turns the early hand-over off for every output of the port.
     - ``handover_gap`` (the late tail of the two-flit packet)
     - note, the cost is not measured
