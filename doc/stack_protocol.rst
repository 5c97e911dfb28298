Stack spill and fill protocol
=============================

A ray keeps its newest stack entries in the slice and the older ones in the
top. The slice sends an entry to the top when a push finds the local levels
full (a spill), and asks for the newest spilled entry back when a pop empties
the local levels while spilled entries remain (a fill). The top keeps each
ray's spill depth in a table and stores the entry at that depth in its page
banks or, past ``PAGE_DEPTH``, in memory behind the L1 port. When the top
takes a ray's completion from the slice it clears the ray's depth, and the
slice gives the slot to its next ray once the leaf port has taken that
completion. Port names and the address map are those of the interface
specification (sections L1 port and Slice ports).

The protocol was model-checked in Murphi with two models in
``model/murphi``. The message model (``stack_messages.m``) has the slices,
the top and memory as agents that exchange the protocol's messages, and
treats any message that the receiver does not expect as an error. The
pipeline model (``page_pipeline.m``) runs the top's page pipeline cycle by
cycle with its tables, with the slices and the L1 as a free environment.
Both models found faults in the protocol as the interface specification
gives it. The rules below include the fix for each fault, and the
`Findings`_ say which rules are new.

Protocol
--------

The slice side of each ray follows these rules:

1. A push onto full local levels sends the oldest local entry on
   ``spill``. The slice holds one spill at a time, so a second push of that
   kind waits until the first spill is taken.
2. A pop that empties the local levels while spilled entries remain asks for
   a fill. The popped child goes ahead, and the ray's next stack turn waits
   for the fill response.
3. A ray offers its fill request only after its last spill has been taken
   (new).
4. A ray offers its completion only after its last spill has been taken and
   its fill response, if one is outstanding, has arrived (new for the fill).
   A fill response for a ray that has ended is dropped.

The top handles the requests in one in-order pipeline:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - arbiter
     - takes a waiting clear first, otherwise one spill or fill request,
       round-robin over the slices' spill and fill ports
   * - read
     - reads the ray's depth ``d`` from the depth table, and holds while the
       write-back stage holds a request of the same ray
   * - write-back
     - a spill writes page entry ``d`` or memory depth ``d - 8`` and writes
       back ``d + 1``. A fill reads page entry ``d - 1`` or memory depth
       ``d - 9`` and writes back ``d - 1``. A clear writes back 0. A stage that
       cannot issue its access holds, and the stages behind it hold too.
   * - page data
     - returns the page entry of a fill on ``fill_rsp`` one cycle later

The write-back stage holds in these cases:

* A spill to memory waits for ``l1_req_ready``, and while the write issued
  last with its sequence number is not yet acknowledged (new). One busy bit
  per sequence number is enough.
* A fill from memory waits for ``l1_req_ready``, for the outstanding stack
  read to be answered, and until all stack writes have been acknowledged.
* A clear of a ray whose depth is larger than ``PAGE_DEPTH`` waits until all
  stack writes have been acknowledged (new).

The clear enters the pipeline as a request when the completion is taken
(new). The completion is not taken while an earlier clear still waits for the
arbiter.

A stack read's answer is taken (``l1_rsp_ready`` high) only in a cycle in
which the page data stage returns no fill to the same slice, because
``fill_rsp`` has no ready (new). The stall is one cycle for each page fill of
that slice, and node-miss answers wait with it.

Models and sizes
----------------

The models run at the smallest sizes at which requests meet. The page banks
are one bank, so every page access meets every other.

.. list-table::
   :header-rows: 1

   * - Size
     - Unit
     - Message model
     - Pipeline model
   * - slices
     - 4
     - 2
     - 2
   * - rays
     - 32 per slice
     - 2 per slice
     - 2 in slice 0, 1 in slice 1
   * - local levels
     - 4
     - 1
     - 1
   * - ``PAGE_DEPTH``
     - 8
     - 1
     - 1
   * - memory entries
     - 64
     - 1
     - 1
   * - write sequence numbers
     - 64
     - 1 (2 in the wide run)
     - 1
   * - L1 requests outstanding
     - any
     - 2 (3 in the wide run)
     - 2

The models leave out the following:

* Pops that only clear a bit of the top entry's hit mask, and turns with one
  hit child, since neither touches the spill path. A completion after a pop
  of an empty stack has depth 0 and its clear changes nothing, so the models
  end a ray only by overflow or by a terminating hit update while it waits
  for a fill.
* The wait between the top taking a completion and the leaf port taking
  it. The models let the next ray enter the slot when the top takes the
  completion, which is earlier than the unit allows.
* Node misses on the L1 port. The L1 may refuse requests (``l1_req_ready``
  low) and answers outstanding requests in any order, with a write done when
  it is answered.
* The message model handles each request of the top in one step, so the
  pipeline's timing is checked only in the pipeline model.
* The pipeline model lets a ray take a stack turn in any cycle, which is
  more often than the traversal loop allows. At most one ray takes a turn in
  a cycle.
* Reset, and any fairness of the round-robin arbiter. Liveness is checked as
  "from every reachable state, a state is reachable in which every ray has an
  empty stack and nothing in flight", which rules out deadlock but not
  starvation.

Stack entries carry one bit of data. Every entry is 0 except that one
entry at a time may be marked 1 from its spill to its fill. A fill that
returns a lost, duplicated, stale or misordered entry will disagree with the
model's own copy of the stack for some choice of the marked entry. Marked
entries multiply the pipeline model's states by about eight, so its liveness
run goes without them and a second run checks the invariants with them.

Invariants
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Models
   * - A fill returns exactly the newest spilled entry that has not been
       filled, checked against a copy of each ray's stack.
     - both
   * - A fill reads a page entry or memory entry that holds a spilled entry.
     - both
   * - The depth table equals the number of spilled entries of every ray that
       has no request in flight.
     - both
   * - A fill response arrives only for a ray that waits for it.
     - both
   * - No two outstanding stack writes share a tag, and the write counter
       equals the number of outstanding writes.
     - both
   * - At most one stack read is outstanding.
     - pipeline
   * - ``fill_rsp`` carries at most one response per slice and cycle.
     - pipeline
   * - Each ray can complete and the top can drain (liveness), and no state
       is without a successor.
     - both

Findings
--------

Each finding has a switch in the models that turns its rule off.
``run_models.sh --as-written`` runs these variants and checks that each one
gives its counterexample.

**Fill overtakes its own spill** (``FILL_AFTER_SPILL``). The interface
specification says that a spill and a fill of one ray cannot meet. They can
when the spill waits in the slice's port, for example behind a memory fill
that waits for write acknowledgements. The ray pops its local levels empty and
asks for a fill, and the arbiter takes the fill first. The fill reads a depth
without the spill and returns an older entry, or finds no spilled entry at
all. We added rule 3. The slice compares the slot in its spill port with the
ray that wants the fill. We chose that over a check in the top because the top
would need to compare every fill with four spill ports.

**Fill outstanding at the end of a ray** (``COMPLETION_AFTER_FILL``). A pop
that empties the local levels asks for a fill, the popped child is a leaf, and
the hit update terminates the ray. The completion is offered because every
spill has been taken. The top clears the depth, and the next ray in the slot
then receives the old ray's fill response, or the old fill request is served
against the cleared depth. We extended rule 4 so the completion also waits
for the fill. The wait is one fill latency for terminated rays only.

**Clear overtaken by the pipeline** (``CLEAR_IN_PIPELINE`` in the pipeline
model, ``CLEAR_FIRST`` in the message model). The interface specification
clears the depth when the completion is taken. A spill taken in the cycle
before the completion is then still between the read and write-back stages,
and writes back its depth after the clear, so the next ray in the slot starts
with a depth of 1. A clear that waits anywhere else can also be passed by the
next ray's first spill. We send the clear down the pipeline as a request and
let the arbiter take a waiting clear ahead of any spill or fill.

**Late write of a finished ray** (``CLEAR_AFTER_ACKS``). A ray that ends by
overflow or termination can leave a stack write unacknowledged. The next ray
in the slot writes the same address, and the L1 may do the two writes in
either order, since the interface specification promises only that answers
come in any order. After both acknowledgements the new ray's fill reads the
old ray's entry. The counterexample needs two write sequence numbers, so it
shows in the wide run only. We made a clear of a ray whose depth is larger
than ``PAGE_DEPTH`` wait until every stack write has been acknowledged. A ray
at or below that depth has no unacknowledged write, because getting back to
``PAGE_DEPTH`` took a fill from memory, which waited for all
acknowledgements. The other fix is to require the L1 to do writes to one
address in issue order. That is common for a cache but is a change to the
L1's contract, so it is left to the interface owner.

**Write sequence number reused** (``WRITE_TAG_FREE``). The write tag counts
stack writes modulo 64, and acknowledgements come back in any order. If the
second of 64 writes is acknowledged before the first, the 65th write takes the
first write's number while that write is still outstanding, with only 63
writes outstanding. A limit on the write counter does not prevent it. We hold
a spill to memory while its sequence number is busy.

**Two fill responses in one cycle** (``RESPONSE_PORT_FREE``). Ray A of a slice
fills from memory and ray B of the same slice fills from a page. The stack
read's answer arrives in the cycle in which the page data stage returns B's
entry, and ``fill_rsp`` cannot take both. We hold ``l1_rsp_ready`` low for that
answer in that cycle. A one-entry buffer for the read answer would also do,
since only one stack read is outstanding.

**Depth interlock** (``DEPTH_INTERLOCK``). The interface specification does
not state it, and the model shows that it is needed. Two requests of one ray
are taken on consecutive cycles when the ray's second push waited for the
spill port and loads it in the cycle that the first spill is taken. The
second spill then reads the depth before the first one writes it back, and
both go to the same page entry. The read stage holds such a request for one
cycle. Forwarding the written depth from the write-back stage would do the
same without the stall. The case is rare, so we kept the stall.

**Stated rules.** Switching off the rule that a stack read waits for every
write acknowledgement (``READ_AFTER_ACKS``) gives a fill from memory that reads
the address before the ray's own write has been done. The rule is needed as
stated. The bank round-robin under "Two slices on one page bank" in the
interface specification is the arbiter at the head of the pipeline, because
one pipeline issues at most one bank access per cycle and two slices can
never meet on a bank. A top with one pipeline per bank would need its own
model.

**Head-of-line wait.** A fill from memory that waits for acknowledgements
holds the whole pipeline, so page traffic of every slice waits for one L1
write latency. The models show that the wait always ends. Its cost to
``bench_visits_per_cycle`` is measured by the deep-stack workload.

Bench tests
-----------

Each counterexample became a phase of the testbench run ``+test=stack``, which
uses case ``stack`` (two deep combs under one root, so that entries of
different rays differ). The L1 model can hold the acknowledgement of chosen
stack writes and delay stack read answers, and it does a write when it
acknowledges it, doing any older write to the same beat first. The bench
checks only the top's ports: an entry returned to the wrong ray shows as a
wrong leaf or completion, because the two combs differ.

.. list-table::
   :header-rows: 1

   * - Test
     - Case
     - Where
   * - ``stack_fill_behind_spill``
     - A memory fill waits for an acknowledgement that the L1 model holds
       back, while a ray of another slot spills onto the stalled pipeline and
       pops its local levels empty. Its fill must return the entry it spilled.
     - Phases tag wrap and busy mix, where spills wait behind memory fills for
       thousands of cycles. The phases do not force the order, and the case
       does not always reach it.
   * - ``stack_terminate_during_fill``
     - A ray's pop empties the local levels with spilled entries in memory,
       the popped child is a leaf, the L1 model delays the stack read, and the
       hit update terminates the ray. The completion must wait for the fill,
       and the next ray in the slot must start with an empty stack.
     - Phase termination, four rays, each followed by a ray in the same slot.
   * - ``stack_overflow_reuse``
     - A ray overflows with its last spill taken one cycle before its
       completion is taken. The next ray in the slot spills into memory depth
       and fills back, and every fill must return its own entry.
     - Phase overflow, at two L1 latencies. The cycle between the last spill
       and the completion is not forced.
   * - ``stack_late_write``
     - The interface now requires the L1 to do writes to one address in issue
       order. A ray terminates while the L1 model holds back the
       acknowledgement of its deepest write, and the next ray in the slot
       writes the same entry, which is acknowledged first. The L1 model must
       keep the issue order, and the new ray's fill must return its own entry.
     - Phase late write.
   * - ``stack_tag_wrap``
     - More than 64 stack writes with the first write's acknowledgement held
       back. No two outstanding requests may share a tag.
     - Phase tag wrap. It fails unless the next sequence number is seen busy.
   * - ``stack_fill_collision``
     - Two rays of one slice fill at once, one from memory and one from a
       page, with the L1 model timing the read answer to the cycle of the page
       fill. Both rays must get their own entries.
     - Not made. The page fill's cycle is inside the unit, and the L1 model
       does not time its answer to it. The busy mix has both kinds of fill in
       every slice, but nothing shows that they meet.
   * - ``stack_back_to_back_spill``
     - The page pipeline is stalled behind a memory fill, and one ray pushes
       twice onto full local levels. Both entries must come back in order.
     - Phase busy mix, which counts spills of one ray taken within two cycles
       after a wait. The count is small and not required.
   * - ``stack_read_after_write``
     - A ray spills into memory and fills back at once, with the L1 model
       holding the write's acknowledgement. The read must not be issued
       before the acknowledgement.
     - Phase read after write, two rays.

Run
---

``make model`` runs ``model/murphi/run_models.sh``, which builds each model
with rumur, compiles it with ``cc -O2 -mcx16`` and runs it on four threads
with a limit of five minutes. It fails on any error, deadlock or time-out.
``--as-written`` runs the variants of the findings instead, and ``--wide``
runs the message model with two write sequence numbers. The wide run checks
invariants only, because liveness took about three times as long wherever we
measured it. Run stack-models-1 gave the following, with rumur 2025.02.02 on
four threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - invariants, liveness
     - 4,681,074
     - 23,564,348
     - 183 s
     - pass
   * - pipeline
     - invariants, liveness
     - 675,404
     - 5,732,111
     - 71 s
     - pass
   * - pipeline, marked entries
     - invariants
     - 5,361,241
     - 49,541,045
     - 170 s
     - pass
   * - messages, wide
     - invariants
     - 17,996,120
     - 95,880,616
     - 268 s
     - pass

In the same run, each of the 13 variants of ``--as-written`` gave its
counterexample within 9 s. The wide run is close to the five-minute limit. The pipeline variant without ``CLEAR_AFTER_ACKS``
is not among them. At two write sequence numbers it gave its counterexample
after 7,769,207 states and 221 s, and at one number the rule cannot be
reached.
