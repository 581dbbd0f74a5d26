.. ---------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their cover
.. ---------------------------------------------------------------

========================
Sousse-L2C design review
========================

1. Method
=========

The plan was reviewed by reading, against the requirements, for three kinds
of failure: ordinary operation; limits, errors and mode changes; budgets.
Every finding below has a concrete failing case. The two Murphi models added
rows of their own (section 3). Each row names the testbench run or the flow
run that covers it. Rows R14 to R19 come from a second reading of the plan, row R20 from
reading the RTL of their fixes, row R21 from the top's unread inputs at sign-off,
row R22 from the reset paths of the 6:1 outline, and rows R23 to R27 from
simulation at the top's ports with inputs that the interface datasheet allows.
Bench runs are named by their ``+test=`` argument and print ``COVER`` lines
with the row's name.

2. Findings on the plan
=======================

The following table lists the findings, their severity, the fix taken and the
run that covers each.

===== ========================================== ========= ====================================== ==============================
Row   Failing case                               Severity  Fix, or reason for none                Cover
===== ========================================== ========= ====================================== ==============================
R1    Core 0 sends ReadShared A, then B, both    serious   CompAck travels on the snoop-response  bench ``compack``, ``models``;
                                                                                                  message model
      shared, in bank 0 set 1. A's entry waits             link, in the class that never waits
      for CompAck, B waits for A's entry, and              for a tracker entry.
      the CompAck waits behind B.
R2    Two private hits on consecutive cycles     serious   Data queue of two line operations      bench ``hits``,
      collide in a way macro or the response               after the tag compare, issue gated by  ``workload``; pipeline model
      register during their four beats.                    its credit, a line started only with
                                                           four beats of response credit.
R3    Core 0's miss blocks set 1, and core 1's   serious   Blocking on the line (fill and victim  bench ``blocking``
      and core 2's hits wait behind it in one              address), victim way fill-pending,
      queue.                                               a request queue a core, an entry
                                                           guaranteed a core.
R4    With ways 6 and 7 shared, every shared     moderate  Filter macro chosen by set bit 0; the  bench ``shared``
      entry sits in one filter macro, which                bound of one shared-line update a
      gives half the needed accesses.                      cycle is stated.
R5    A range shrinks during a walk and a core   serious   A hit whose stored shared bit no       bench ``walker``
      reads a line that is now private by                  longer matches the ranges evicts the
      address, with a dirty copy in another                line first (R16); software cleans and
      core.                                                invalidates private copies before it
                                                           widens a range.
R6    Masks that leave no shared way with a      serious   Such writes get PSLVERR and change     bench ``config``
      range enabled, or an empty core mask.                nothing; reset values are legal.
R7    A dirty line with a double-bit error is    serious   ``err_irq``; SEC-DED on tag and        bench ``ecc``
      evicted and only a polled log sees it.               filter entries with retry.
R8    After ``rst_n`` alone a write waits; then  moderate  The ``clk`` side takes a request only  bench ``reset``
      ``presetn`` pulses and a new read takes              when it can complete it and drops it
      the old write's acknowledge.                         if it falls; after ``presetn`` the APB
                                                           side waits for the acknowledge to
                                                           fall.
R9    A ready output from a flop with a          moderate  Ready outputs gated by the             bench ``reset`` (assertion in
      synchronous reset is high on the first               asynchronously asserted reset.         every run)
      edge of a reset.
R10   The ECO counts walker lookups but not its  moderate  Every grant made for the walker        the ECO revision's bench; not
      tag writes.                                          counts.                                in this revision
R11   Clock latency taken from the output        not       Port budgets count from the mean       top sign-off timing, flat
      budgets.                                   adopted   clock arrival; port registers of a     timing
                                                           clock are balanced as one group.
R12   Two bank placements off the routing grid.  moderate  Partition origins and outlines on      floorplan check, top detailed
                                                           1.728 um in x.                         route
R13   The sizing rule can leave 6 to 12 tracker  partly    Entries held within 6 to 12; a         first synthesis, run table
      entries.                                   adopted   planned size still off is corrected.
R14   One shared way holds V. Core 1's           serious   A victim is never a way that a tracker bench ``models``
      ReadUnique V hits and awaits CompAck, and            entry holds, a shared hit's included,
      core 2's shared miss in the set picks V              until its CompAck; the miss waits.
      as victim, ahead of core 1's data.                   The RTL already did so.
R15   Under the walker's one-in-four limit its   serious   From the walker's lookup until its tag the ECO revision's bench; not
      tag write is held, and a core miss to the            write, other lookups to its set are    in this revision
      set reads the old row between them.                  refused; other tag writes may pass.
R16   A range widens over a clean private line.  serious   A hit whose stored shared bit differs  bench ``walker``
      Before the walker reaches it, core 0's               from the ranges evicts the line and is
      hit takes it unique with no filter entry,            replayed as a miss; software cleans
      and core 1 then misses and gets it too.              and invalidates core copies.
R17   Two writes of one line leave the           serious   A write of a line waits for the B      bench ``blocking`` (memory
      writeback buffer with different IDs, and             response of every earlier write of     that reorders B responses)
      memory applies the newer one first.                  that line.
R18   Core 0's WriteBack waits in its queue      serious   The WriteBack of a core no longer      bench ``shared``
      while core 1 takes the line by                       listed as a holder is dropped; after
      SnpUnique, writes it and writes it back;             SnpUnique a core answers later snoops
      the old WriteBack then overwrites it.                as not holding the line.
R19   A double-bit error in a tag entry is       serious   The way is invalidated, its filter     bench ``ecc``
      retried as it stands, for ever, and a                holders are back-invalidated with the
      dirty line's loss is not reported.                   filter's tag, and the request's
                                                           response carries ``rsp_err``.
R20   A double-bit error hits the tag entry of   moderate  The entry keeps the state that its     bench ``compack``
      a way whose tracker entry only waits for             completion wrote. A way held by a      (``compack_tag_error``
      CompAck. The way is rewritten                        completed entry is rewritten from the  alone)
      fill-pending, and nothing clears it when             entry as the completion left it, valid
      the entry retires, so the way is never a             with the entry's line, or invalid
      victim again and the walker can wait on              after an eviction.
      it.
R21   Memory answers a writeback or a            moderate  An error response is logged as an      bench ``ecc``
      non-allocating write with SLVERR or                  uncorrectable data error with no       (``write_error``
      DECERR. ``axi_bresp`` is not read, so the            requester and ERR_INFO[9] set, the     alone)
      line's loss is neither logged nor raised             line address in ERR_ADDR, and raises
      on ``err_irq``.                                      ``err_irq``. The write is not retried.
R22   On the 6:1 outline the farthest core port  serious   ``rst_n`` and its synchronizer move to bench ``reset`` (terms low
      lies about 920 um from the ``rst_n`` pin             the north edge over the hub's east     after release); runs
      at the hub's west edge. The assertion                end, 210 um nearer, and the gating     route-top-26 to
      reaches core 3's gated ready 180 ps after            trunk takes strong buffers. The        route-top-28
      the 646 ps that the output budget leaves,            synchronizer's release reaches the
      and the synchronizer's own clocked path              gated core outputs while their own
      into the same outputs misses by 157 ps               terms are low, so that path has two
      once the tree balances it to the mean.               cycles, and the bench asserts the low
                                                           terms.
R23   An APB access is in progress when          serious   ``rst_n`` is synchronized to ``pclk``  bench ``reset``
      ``rst_n`` alone is asserted. The bridge              and resets the bridge's ``pclk`` side, (``apb_reset`` alone)
      takes a short acknowledge and the cleared            so ``apb_pready`` stays low and the
      response, and ``apb_pready`` rises during            held access is taken again after
      the reset.                                           initialization. The ``clk`` side keeps
                                                           its response through ``rst_n``.
R24   A tag double error hits a way held by a    serious   A shared hit's entry keeps the hit's   bench ``compack``
      shared hit that waits for its snoop. The             way state from its grant.              (``shared_hit_tag_error``
      way is rewritten from the entry, whose                                                      alone)
      state is still I, and a dirty line
      leaves the L2 without a write.
R25   One armed filter error is injected into    minor     A used injection field is ignored      bench ``ecc``
      two filter entries written on                        until it reads zero again, as in the   (``filter_inject`` alone)
      consecutive cycles.                                  partitions.
R26   A WriteBack overtaken by a SnpUnique       serious   The switch marks a snoop response that bench ``shared``
      arrives after its line's range was                   overtakes its core's presented         (``stale_write_back`` alone)
      disabled, takes the private path and                 WriteBack of the line, and the bank's
      overwrites the newer owner's data in                 request queue marks that WriteBack,
      memory.                                              which is then dropped on the private
                                                           path too.
R27   A stale Evict or WriteBack finds a         serious   Such an Evict or WriteBack sends       bench ``ecc``
      filter entry with a double error first.              SnpUnique to every core, only snoop    (``stale_filter_error``
      No snoop is sent, the owner is lost, and             data is written, and the WriteBack's   alone)
      a later read is served stale data.                   own data is dropped.
===== ========================================== ========= ====================================== ==============================

3. Findings of the models
=========================

The message model and the pipeline model (specification, section 10) found
the following faults in the plan. Each fix is now part of the specification.

===== ========================================== ========= ====================================== ==============================
Row   Failing case                               Severity  Fix                                    Cover
===== ========================================== ========= ====================================== ==============================
M1    Core 1's ReadShared X fills the only       serious   A miss never picks as victim a way     bench ``models``; both models
      shared way and waits for CompAck. Core 0's           whose line a tracker entry holds; it
      miss on Y picks X's way as victim, so two            waits while no way qualifies.
      entries hold X and a back-invalidation
      reaches core 1 ahead of its CompAck.
M2    With three cycles from a lookup's grant    serious   No lookup is granted to a set within   pipeline model; issue
      to its tag write, another lookup to the              two cycles of an earlier lookup to it, loop assertions; bench
      set is granted between them and reads the            nor in the cycle of a tag write.       ``models``
      old row.
M3    A victim's line is unblocked while its     serious   The victim's line stays blocked until  message model; bench ``models``
      write is still on its way to the                     every beat of its write has returned
      writeback buffer, and a new miss reads               its credit, so the line is held by the
      memory ahead of it.                                  buffer's read-after-write hold.
===== ========================================== ========= ====================================== ==============================
