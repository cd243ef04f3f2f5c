Protocol models
===============

The allocate, fill, replay, pin and invalidate rules of the directory were model-checked in Murphi before the scheduler, tag pipeline and miss table RTL was written.
There are two models in ``model/``, both at the smallest size at which requests collide: two engines, one set of two ways, three tile keys, two requests per engine and one or two lane credits.
``make model`` runs them with rumur (Debian package ``rumur``), compiles each verifier with ``cc -O2 -mcx16``, runs it on two threads with a time-out of 300 s and fails on an error, a time-out or a missing verdict.
It is not part of CI.

Message model
-------------

``model/directory_messages.m`` treats every unit as an actor exchanging messages, one message per step, in any order.
It covers:

* engine requests, with at most one lookup unresolved and one miss outstanding per engine,
* lookups that hit, join a fill in flight, allocate a victim or answer a zero tile for an invalid context,
* allocation with the victim rule (no fill pending, no pin, no read scheduled, invalid ways first) and the AR, whose ID is the engine,
* fill beats into the bank slot, each able to carry an error, and RLAST completing the fill,
* replay of waiters, pins held only with a reserved lane credit, in-order grant and the bank read,
* lane credits returned at any time, standing for pix_ready,
* cfg reset clearing the valid bit, and clearing commits (epoch change, or valid bit clear before the commit) with stale marking, the walk and B.

A bank word holds the key and the context generation of the fill that wrote it, so a delivered tile can be checked against the request.
A message that its receiver does not expect (a beat into a way that is not pending, RLAST for a way that is not pending, a pending way without a miss-table entry) stops the run with an error.

Tag pipeline model
------------------

``model/tag_pipeline.m`` steps the scheduler one core cycle at a time.
The tag SRAM has one port, and each cycle it does one of three things:

.. list-table::
   :header-rows: 1

   * - cycle
     - lookup
     - tag write sequencer
   * - t
     - pick, tag read
     - read of the set (has the port first)
   * - t+1
     - compare on rd_out, result registered
     - modify, port free for a lookup
   * - t+2
     - grant of a resolved hit
     - write

The compare stage forwards the set words written in the last three cycles and the allocations still queued in the sequencer.
The model contains the request slots, the miss table (one entry per engine), the sequencer queue, the pins and scheduled reads, the lane credits and the parked lookups.
Requests, RLAST with OKAY or an error, the last word of a bank read and credit pulses arrive between cycles in any order.
Commits and bank data are left to the message model.

Checks
------

Both models check the same four properties.

* Ownership: a tile is never valid or pending in two ways, and no fill writes a way that has a pin or a read scheduled.
* Data: a delivered tile is the requested key, its two words come from one fill, it is not from a context replaced before the request was accepted, and on one port no answer comes from an older context than the answer before it. In the pipeline model every compare must see the set exactly as written plus the queued allocations.
* Order: only the oldest answer of an engine is granted, and credits are taken in request order.
* Deadlock: requests and commits are bounded, so every path has to end with every request answered and the lanes drained. The message model runs with stuck-state detection and the pipeline model, which always has a clock edge, with stuttering detection. Any other end state is reported as a deadlock.

Results
-------

Runs of ``make model`` on two threads:

.. list-table::
   :header-rows: 1

   * - run
     - changed constants
     - states
     - time (s)
   * - directory_messages
     - none (1 credit, 1 commit, cfg reset)
     - 2,068,261
     - 37
   * - directory_messages_credits2
     - 2 credits
     - 4,047,414
     - 85
   * - directory_messages_commits2
     - 2 commits, no cfg reset
     - 4,122,473
     - 94
   * - tag_pipeline
     - none (1 credit)
     - 14,083,880
     - 207
   * - tag_pipeline_credits2
     - 2 credits, 2 keys
     - 2,935,820
     - 41

No error was found in any run.
The times come from a machine shared with other jobs and vary by about a third between runs. The longest run, tag_pipeline, took between 152 s and 207 s.
The pipeline model at two credits and three keys was also run once by hand (16.8 million states, 197 s, no error), but it is too close to the time-out to be part of ``make model``.

Rules that had to be decided
----------------------------

The plan leaves these points open, and the models pass only with them.

* Lane credits are taken in request order. A younger answer may take a credit only when every older answer of its engine already holds one.
* A fill waiter may take its credit while the fill is in flight. When a good fill ends, each waiter with a credit pins the way and goes to grant without a second lookup. A waiter without a credit holds nothing and looks up again once it has one.
* The tag compare and the miss-table join both match key and epoch, so a stale fill is never joined by a lookup of the new epoch.
* A commit writes the context words, marks every busy miss-table entry of the channel stale and sends back to lookup every answer of the channel that is resolved but not yet granted, all in one cycle. A lookup of the channel already in the tag pipeline is sent back as well. Then the walk runs, and the valid bit and B come last. Stale marking is by time, not by epoch, because a commit after a cfg reset may keep the epoch.
* The walk invalidates valid ways of the channel only. A pending way stays reserved until its RLAST, even when its fill is stale.
* A way stays out of victim choice while its miss-table entry is busy, up to and including the cycle of the fill's tag write. The entry retires at the end of that cycle, and its waiters, together with a lookup that joins it in that cycle, are resolved then.
* A parked lookup is woken by a fill's tag write and by the end of a bank read, and so is a lookup that parks in the same cycle as either event.
* A lookup parks only when no way is eligible, not when the round-robin way alone is ineligible.

With the timing above, forwarding the write of the compare cycle itself is enough. A one-cycle window passed the pipeline model at two keys (1.28 million states). The plan's three-cycle window is kept, because it also covers a sequencer that writes one or two cycles later.

Counterexamples
---------------

Each was found with the rule concerned removed, and each became a bench case.

.. list-table::
   :header-rows: 1
   :widths: 8 44 22 26

   * - case
     - trace
     - fix
     - bench case
   * - CX1
     - One credit per lane. Engine 0 has two answers pending. The younger one takes the only credit, the older one can then never take a credit, and the younger one cannot be granted first (deadlock).
     - credits in request order
     - ``test=backpressure``, credits taken in request order
   * - CX2
     - Engine 1 joins engine 0's fill of A, then misses B, and B's fill ends with B pinned for engine 1. A commit marks A's fill stale. A replays into the new context and is delivered, then B is delivered from the old context.
     - commit replays resolved answers
     - ``test=epoch``, commit with a joined miss and a younger answer waiting
   * - CX3
     - In the cycle of the tag write that makes A valid in way 1, another lookup misses. Forwarding shows way 1 valid and not yet pinned, and way 0 has a read scheduled. Way 1 is chosen as victim while the waiter for A pins it.
     - busy entry keeps its way from victim choice
     - ``test=misses``, victim at a fill's tag write (not yet in the testbench)
   * - CX4
     - An allocation is written in the cycle in which a second lookup of the same tile compares on data read before the write. Without write forwarding the tile is allocated in a second way.
     - forward the compare cycle's write
     - ``test=misses``, one absent tile requested by every engine
   * - CX5
     - A second lookup of a tile compares one cycle after the first allocated it, before the tag write. Without the overlay of queued allocations the tile is allocated in a second way.
     - forward queued allocations
     - ``test=misses``, one absent tile requested by every engine

The bench case for CX3 uses one set, three engines holding three ways with slow fills, a fourth engine missing A with a short fill, and a fifth engine's request for another absent tile of the set swept across A's tag write in one-cycle steps.
It checks that A is delivered intact and that no bank write reaches a slot with a read scheduled.

What the models leave out
-------------------------

* Lanes have one or two credits in the models. The lane has three. A lane holding undrained tiles leaves one or two free, which are the cases the models cover, and no run was made with three.
* One set and one channel. Set hashing, the bank schedule and the crossbar are not modelled, and the walk of 128 sets is one step.
* Fills have two beats. Beats of different IDs interleave, but RRESP per beat is folded into one error bit per fill.
* A grant and its four word reads are one step in the message model. A fill beat into a held way is caught by the ownership check before any read could see it.
* Commits that change neither the epoch nor the valid bit are not explored, because they leave the directory alone.
* The pipeline model has no commit, no context read and no bank data. A lookup of the committing channel that is in pick or compare when the context is written must be sent back to pick like the resolved answers, or it can allocate with the old epoch after the stale marking and deliver an old tile after a newer one. That rule follows from CX2 but is not checked by either model.
* Core, cfg and fab resets, the fab-side reissue of reads and the lane's own pipeline are not modelled.
* Round-robin pick and the victim pointer are replaced by a free choice each cycle, which covers them.
* The head register in front of the pick is not modelled. It delays every head by one cycle and holds no head in the cycle after a pop, so the pick sees the same sequence of heads one cycle later. An assertion in the lookup pipeline compares each held head with its queue's head in every bench run.
* The grant's phase alignment is not modelled. A grant in the late phase has its own delay line, and its read-end event comes one cycle after the slot is released, so waiters are woken later than the release and never earlier. An assertion in the grant checks that the two lines never end a read in the same cycle.
