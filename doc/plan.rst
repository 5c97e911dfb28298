Paterna-RTU plan
================

Paterna-RTU walks bounding volume hierarchies (BVH) for one ray-tracing
core of the GPU. A ray comes in from the shader, and the unit fetches its
nodes, sends each node with the ray to the box tester, orders the children
that were hit, keeps the others on a compressed stack, and hands leaves to
the triangle side until the ray's stack is empty. The unit is four
identical traversal slices (``rtu_slice``, hardened once and placed four
times) and a common top (``paterna_rtu``). It runs at 875 MHz on the ASAP7
kit with RVT and LVT cells only.

Everything that can be seen at the ports, including the traversal order,
the registers and the reset behaviour, is specified in the Paterna-RTU
interface document. This plan describes how the unit is built, and why.

Overview
--------

Traversal of a deep tree is latency-bound, because each step depends on the
box result of the step before. The article "Raytracing on AMD's RDNA 2/3,
and Nvidia's Turing and Pascal" (sections Cyberpunk 2077 and Final Words)
follows paths of up to 19 dependent node hops and concludes that a deep BVH
needs many rays in flight to hide cache latency. We therefore keep 27 rays
in every slice and pick a ready one for each free issue slot. The same
reason keeps the top of every ray's stack on chip. "Raytracing on Meteor
Lake's iGPU" (section Traversal Algorithm) describes a short stack of four
entries held in the accelerator's registers, while a stack in the shader
core's local memory costs latency that the shader struggles to hide. Our
four local levels do the same, and deeper entries go to the top's page
banks and then to memory.

Every slice visits one node every second cycle on cache hits, and the unit
two nodes per cycle. The number of rays per slice, ``RAYS``, is a package
constant. The plan started from 32 and allowed 24 to 40. The first
synthesis gave 28,517 cells at 32 and 25,452 at 27, the nearest to 26,000,
so ``RAYS`` is 27 (see the run record First synthesis and the choice of
RAYS).

Slice
-----

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Unit
     - Module
     - Job
   * - Ray intake and state
     - ``ray_state``
     - takes a dispatched ray into a free slot with its dispatch number,
       keeps the 256-bit ray word in the ray-state macro, and applies hit
       updates by read-modify-write
   * - Ray scheduler
     - ``ray_sched``
     - picks one ready ray, oldest first, in one cycle, and clears its
       ready bit
   * - Node fetch
     - ``node_fetch``
     - tag lookup, way select, the two data beats, the miss table and the
       line fill
   * - Box interface
     - ``box_if``
     - builds the two request beats (node half and ray half) and takes the
       141-bit result
   * - Child sort
     - ``child_sort``
     - orders the eight (hit, key) pairs, nearest hit first, in two stages
   * - Compressed stack
     - ``trav_stack``
     - push of one 64-bit entry per visited node, pop of the nearest
       remaining child, spill and fill
   * - Leaf and completion
     - ``leaf_if``
     - sends leaf hand-offs and completions to the top and parks a ray
       until its hit update returns

Pipeline and loop budget
~~~~~~~~~~~~~~~~~~~~~~~~

A visit starts when the scheduler picks a ray, reads the tags and the ray
word, reads the node in two 256-bit beats and sends two request beats to
the tester. The tester answers out of order with the request's 5-bit tag,
drawn from a pool of 32 per slice. The answer goes through the sort and the
stack turn, which chooses the ray's next node, and the ray becomes ready
again.

The loop from a box result to that ray's next request must close in 12
cycles on a cache hit with no contention, because pipelining cannot hide
it. We count clock edges from the edge that loads the result into the
slice's input register (cycle 0) to the edge that loads beat 1 of the next
request into the port register.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Cycle
     - Unit
     - Work
   * - 0
     - ``box_if``
     - result registered at the slice input
   * - 1, 2
     - ``child_sort``
     - sorting network, three comparator levels in each cycle
   * - 3
     - ``trav_stack``
     - stack turn, in which the nearest child becomes the next node and
       the rest are pushed (a pop when nothing was hit)
   * - 4
     - ``ray_sched``
     - ray marked ready with its next node address
   * - 5
     - ``ray_sched``
     - pick
   * - 6
     - ``node_fetch``, ``ray_state``
     - tag macros and ray-state macro read
   * - 7
     - ``node_fetch``
     - tag compare, data macro address
   * - 8
     - ``node_fetch``
     - data beat 0 read
   * - 9
     - ``box_if``, ``node_fetch``
     - request beat 0 in the port register, data beat 1 read
   * - 10
     - ``box_if``
     - request beat 1 in the port register

The loop takes 10 of the 12 cycles and leaves two cycles of margin. A stage
that timing needs later comes out of this margin, and the table is updated
here when that happens.

As built, the slice spends the margin differently. The sort ranks the
children with 28 pairwise compares and a count instead of a network, and
the stack turn prefetches the level below. A new node address also probes
the tags in a cycle that the pick leaves free, so that a miss allocates or
joins a miss-table entry before the ray takes an issue slot, and a ray
whose line is already being fetched waits for the fill instead of becoming
ready (see the run record Slice issue slots in the workload). The bench measures 10 cycles
from the result to beat 0 of the next request at the port for a lone ray
on a hit, and the RTL asserts that the loop closes within 12.

A visit holds the single-port node-data macros for two cycles, one for each
beat. The scheduler therefore starts a visit at most every second cycle,
while the pick itself stays at one cycle. Four slices at one visit per two
cycles give 2.0 visits per cycle, and the workload run must reach 1.99. The
ray-state macro is read once per visit, in cycle 6, and the other cycle of
each issue slot carries ray intake writes and leaf reads. A hit update's
read-modify-write needs two accesses of the macro and costs its slice one
issue slot (measured: 141 slots for 139 updates, run record Bench cases for
three surviving mutants), and the testbench fails a slice that loses more
than three cycles an update. The throughput goal is measured over all-hit
visits, where no hit update falls.

Stack
~~~~~

A stack entry is the child word of the visited node, the hit mask of the
children still to visit and the child order (layout in Paterna-RTU
interface, section Traversal). A pop priority-encodes the first child in
the order whose mask bit is set and clears that bit. An entry leaves the
stack when its mask is empty.

Level 0 of every ray is held in flops (``RAYS`` x 64 bits), and the stack
turn reads it without waiting for a macro. Levels 1 to 3 are a circular
buffer in the 1R1W stack register file. Each ray has a 2-bit head, and its
level ``n`` is at row ``3 * slot + (head + n) mod 3``. A push writes the
old level 0 into the row of the old level 3 and moves the head back by one,
and a pop that empties level 0 reads level 1 into the flops and moves the
head forward. A push is thus one write and an emptying pop one read, and no
turn needs more than one access on each port of the file. With fixed rows a
push would move every level and the deep-stack workload would drop to one
visit in three cycles.

A push onto four full levels first spills the oldest level to the top.
Because the result's hit bits show in cycle 0 that a push is coming, the
oldest row is read in cycle 2 and the turn overwrites it in cycle 3.

Spill and fill
~~~~~~~~~~~~~~

Spilled entries go to the top, which keeps every ray's spill depth. The
first eight go to the ray's page entries and the rest to memory through the
L1 port. The entry placement and the memory addresses are given in
Paterna-RTU interface, sections Slice ports and L1 port.

When a pop leaves the local levels empty while spilled entries remain, the
slice asks for a fill at once. The child that the pop chose goes ahead to
its visit, and only the ray's next stack turn waits for the fill. A page
fill comes back in a few cycles, long before the ray's next result can
arrive, and a fill from memory stalls only that ray. The fill is written
into level 0 and needs no port of the stack file. A spill that finds the
previous one not yet taken by the top waits, which counts as contention for
the loop budget. A ray's completion is offered only after all of its spills
have been taken.

Leaf and hit update
~~~~~~~~~~~~~~~~~~~

When the next child is a leaf, the slice reads ``t_hit`` and ``t_min`` from
the ray-state macro, sends the leaf hand-off and parks the ray. The hit
update from the top is applied to the ray word by read-modify-write, and
only then does the ray take its pop. Every later box request of the ray
thus carries the new ``t_hit``, and a parked ray can never meet its own hit
update in the pipeline.

Misses
~~~~~~

A tag miss sends the ray to the miss table, which holds 16 lines per slice
and merges a miss to a line that is already requested. The top reads both
beats of the line through the L1 port. Each returning beat is written into
the data macros in a cycle that no visit uses. The fill writes only its own
way of the tag row through the bit mask, so two fills to one set can land
in any order. The waiting rays then become ready and look the line up
again. Valid and pseudo-LRU bits are flops, cleared by reset and by the
invalidate command.

Two rules keep the cache making progress when more rays want one set than
it has ways. A filled way is marked fresh until a lookup hits it, and a
fresh way is never chosen as a victim, so every fill is read at least once
before it can be evicted. A ray whose lookup found no free miss entry or
victim is parked until a fill completes, a line is touched or the caches
are invalidated, because only these can change its answer. Without them a
bench run with 148 rays on few sets stopped making progress: each fill was
taken as a victim by a retrying ray before the woken ray looked it up. A
lookup held in its stage by a stalled tester port reads its set's tags again
in every stalled cycle, so a fill that completes meanwhile is compared with
its own tag.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Unit
     - Module
     - Job
   * - Ray dispatch
     - ``ray_dispatch``
     - numbers each accepted ray, keeps a credit count of free slots per
       slice and sends the ray to the slice with the most
   * - Leaf distribution
     - ``leaf_arb``
     - round-robin of the four slices onto the leaf hand-off port
   * - Hit routing
     - ``hit_route``
     - sends each hit update to its slice by the ray number
   * - Spill crossbar and pages
     - ``spill_xbar``, ``stack_pages``
     - four slices onto four page banks, the spill depth of every ray, and
       the stack traffic to memory
   * - L1 port
     - ``l1_arb``
     - node misses and stack traffic onto the L1 port, returns routed by
       tag
   * - Register ring
     - ``ring_node``
     - configuration and counters on the ring, with handshake crossings
       into the main clock

Dispatch keeps a credit per free slot of each slice, takes one when it
sends a ray and returns it when the ray's completion leaves the leaf port.
It offers a ray only to a slice with a free slot. The dispatch number travels with the
ray and comes back in the completion, where the requester uses it to match
the completion to its ray.

The page banks are interleaved by slot (bank = slot mod 4), and every slice
reaches all four. When two slices want one bank in the same cycle, the
crossbar serves them round-robin. A spill beyond the page entries is
written to memory as one 64-bit entry with byte enables. A fill from memory
waits until every stack write has been acknowledged. Ray numbers are 8 bits
wide, so the stack area at ``STACK_BASE`` spans 256 x 64 x 8 bytes = 128 KB
(derived), and the rays at ``RAYS`` = 32 use half of it.

``l1_arb`` takes node misses from the four slices round-robin and
alternates between them and the stack traffic. Node returns go to the slice
named in the tag, a stack read return becomes a fill response, and a write
acknowledgement counts down the outstanding stack writes.

The ring node answers the ring-domain registers at once and reaches the
main-clock registers through a request and acknowledge handshake (access
rules in Paterna-RTU interface, section Register ring).

Memories
--------

Every macro sits behind its own wrapper module, with a testbench model of
that wrapper, because the kit's models are missing or have other ports.
Chip enables are held low while ``scan_en`` is high. The contents are never
trusted after power-up.

.. list-table::
   :header-rows: 1
   :widths: 24 20 8 16 14 18

   * - Use
     - Macro
     - Count
     - Size (um)
     - Ports
     - Bits
   * - Ray state
     - ``fakeram7_64x256``
     - 1 per slice
     - 33.25 x 46.80
     - 1RW
     - 64 x 256
   * - Node data, one half of each beat
     - ``fakeram_256x128``
     - 2 per slice
     - 16.72 x 84.00
     - 1RW
     - 256 x 128
   * - Node tags, two ways per macro
     - ``fakeregfile_32x46``
     - 2 per slice
     - 6.08 x 16.80
     - 1R1W, bit mask
     - 32 x 46
   * - Stack levels 1 to 3
     - ``fakeregfile_128x64``
     - 1 per slice
     - 8.36 x 33.60
     - 1R1W
     - 128 x 64
   * - Stack pages
     - ``fakeram_256x64``
     - 4 in the top
     - 16.72 x 42.00
     - 1RW
     - 256 x 64

That is six macros in each slice, 24 in the slices and four in the top. The
node cache is 4-way with 32 sets of 64-byte lines (8 KB). A data row is
``{set, way, beat}``, and the two data macros give the two 128-bit halves
of a beat. A tag row holds two 23-bit way fields, of which a tag uses 21
(line address bits ``[31:11]``). The ray-state macro uses ``RAYS`` of its
64 rows, and the stack file uses ``3 * RAYS`` of its 128 rows, so ``RAYS``
may not exceed 42 without a larger file. The four page banks hold 1,024
entries, eight for each of 128 rays at ``RAYS`` = 32.

A 1R1W register file gives no defined result for a row that is read and
written at the same edge, and a masked write may spoil the unwritten bits
of that row's read too. The design never does it. A spilling push writes
the old level 0 over the row that held level 3, and the turn has read that
row in its prefetch stage, one edge earlier. A fill's last beat, which
writes a tag row, waits while a pick, a probe or a stalled lookup may read
the same set. The testbench models of both register files return an
unknown word for such a read and stop the run with an error.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - Clock
     - Functional
     - Shift
     - Domain
   * - ``clk``
     - 1,142.857 ps (875 MHz)
     - 5 ns
     - the slices and the whole top except the ring node
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 5 ns
     - the ring node

The main clock follows the chip's GDDR7 rate (28 Gb/s per pin divided by
32). The modes are ``func`` and ``shift``, each with its own SDC. Setup
uncertainty is 35 ps and hold uncertainty 8 ps in both modes, with 5% OCV
on cells and nets. In ``shift`` both clocks run at 200 MHz from their own
ports. The top's clock tree treats each slice's ``clk`` pin as a sink with
that slice's insertion delay, and registers on both sides of a slice port
thus see the same mean arrival. The slice's own tree speeds up more from
SS to FF than the top's long clock wires, by about 10 ps, so the slices'
pins are lined up at both corners together. The driver of the leaf net
that feeds two slice pins is resized or given the other Vt, which moves
them in steps of a few picoseconds, where a buffer at a pin would add
about 22 ps at SS (run record Static IR drop of the top).

Each level's tree is built for at most 25 ps of skew among its own
registers and SRAM clock pins. The project's skew script measures that at
SS and FF with the arrivals taken midway between the early and late
derates. At the top it counts the slices' registers too, flat, and allows
35 ps there: 25 ps inside a slice plus 10 ps for the spread of the four
slices' pin arrivals. Skew beyond that is not
an error in itself, because timing is analysed on propagated clocks, but
it means that the tree lost balance and the hold buffers grow.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Port
     - Path
   * - main
     - ``rst_n``
     - two-flop synchronizer on ``clk`` in the top, then one register per
       slice that drives the slice's synchronous ``rst``
   * - ring
     - ``ring_rst_n``
     - two-flop synchronizer on ``ring_clk`` for the ring node, whose
       forwarding register has no reset

ASAP7 scan flops have no asynchronous reset, so every flop has a
synchronous reset or none, except the two synchronizers. They are
``DFFASRHQNx1`` flops behind the synchronizer wrapper, so reset asserts at
once, even for a pulse shorter than a clock cycle. They are left off the
scan chains and held inactive by case analysis in ``shift``. Every ready
output of a domain is gated by its synchronizer, so no port takes a
transfer while the logic behind it is in reset.

A reset of ``clk`` alone drops every ray and empties the pages, and ring
accesses to main-clock registers are answered with an error until it ends.
Because it is the reset of the whole core's main clock domain, the testers,
the triangle side and the L1 return queue drop their outstanding work with
it and no stale tag comes back. A reset of ``ring_clk`` alone drops the
ring transfer in flight and keeps the main-clock registers. The exact
effects and the edges at which they happen are in Paterna-RTU interface,
section Resets.

Clock gates are ``ICGx1`` cells behind a wrapper, with the test enable on
``scan_en``, one for each register group with its own enable. Scan replaces
every flop with ``SDFH`` in chains of at most 800 flops that never mix
clocks and never end on a synchronizer's first stage. There are 52 chains:
eleven in each slice, seven for the top's ``clk`` logic and one for the ring
node.

Sizes
-----

Every figure in this section is derived from the plan's estimates and from
the macro sizes in the kit's LEF files. The first synthesis replaces the
estimates, and the outlines are fixed from measured areas at RTL freeze.
Utilization is the area of standard cells (taps included, fill excluded),
macros and hardened slices over the core area. At the top the core is the
L, not its bounding box, and a slice counts with its whole outline.

Slice area
~~~~~~~~~~

The estimate assumes 26,000 cells, of which 6,500 are scan flops at 0.36
um2 (``SDFHx1`` is 1.35 x 0.27 um) and the rest other cells at 0.075 um2.
Taps and end caps were counted on an empty 148 x 114 um floorplan with taps
every 25 um.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - 6,500 scan flops x 0.36
     - 2,340
   * - 19,500 other cells x 0.075
     - 1,462.5
   * - 1,899 taps and end caps x 0.029
     - 55
   * - Standard cells, which we round up to 3,900
     - 3,858
   * - Ray state 1,556.1, node data 2 x 1,404.5, tags 2 x 102.1, stack
       file 280.9
     - 4,850
   * - Core at 52%: (4,850 + 3,900) / 0.52
     - 16,827

A core of 148 x 114 um (16,872 um2, aspect 1.30) gives 51.9%. With a 2 um
margin on every side the outline is 152 x 118 um (17,936 um2).

Registers
~~~~~~~~~

The state that the interface and this plan require already exceeds the
6,500 flops assumed above. We counted it at ``RAYS`` = 32 as follows.

.. list-table::
   :header-rows: 1
   :widths: 58 24 18

   * - Group
     - Count
     - Flops
   * - Level-0 stack entries
     - 32 x 64
     - 2,048
   * - Ray control (next node address 26, dispatch number 16, stack
       depth 7, head 2, flags 5)
     - 32 x 56
     - 1,792
   * - Child word of the node in flight, needed at the turn
     - 32 x 32
     - 1,024
   * - Primitive of the closest hit, needed at completion
     - 32 x 32
     - 1,024
   * - Oldest-first order matrix
     - 32 x 31 / 2
     - 496
   * - Valid and pseudo-LRU bits
     - 128 + 32 x 3
     - 224
   * - Miss table, and the entry each ray waits on
     - 16 x 27 + 32 x 4
     - 560
   * - Box tag pool
     - 32 + 32 x 5
     - 192
   * - Port and pipeline registers
     -
     - 2,150
   * - Total
     -
     - 9,510

Keeping the primitive in the ray-state macro's unused rows and replacing
the order matrix by 5-bit age ranks (160 flops) would save about 1,360,
which still leaves about 8,150. At 8,150 flops the standard cells come to
8,150 x 0.36 + 17,850 x 0.075 + 55 = 4,328 um2, and the 148 x 114 core
would be at (4,850 + 4,328) / 16,872 = 54.4%. Holding 52% would need a core
of about 17,650 um2 (152 x 116 um). Ten chains of 800 hold 8,000 flops, so
a slice above that needs an eleventh chain, which changes the scan ports in
Paterna-RTU interface, section Clocks and resets. Each ray slot carries
about 190 of these flops, and ``RAYS`` = 24 would save about 1,500. The
first synthesis decides between a larger outline and fewer rays.

Top area
~~~~~~~~

The top is synthesized with the slices as black boxes. Its estimate of
16,000 cells and 2,200 um2 implies (2,200 - 16,000 x 0.075) / (0.36 -
0.075) = 3,510 flops. A count of its registers gives about 3,650: the
dispatch and hit port registers with their far-column stages (770), the
leaf stages (390), the spill depth of 128 rays at 7 bits (896) with the
spill and fill stages (250), the miss stages (320), the L1 port registers
(595), the ring node (420) and the resets (8). Its five ``clk`` chains hold
4,000 flops. At the same tap density as the slice, the top's rows take
about 220 um2 of taps, which raises the L by 0.3%.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - Four slice outlines, 4 x 152 x 118
     - 71,744
   * - Page banks, 4 x 16.72 x 42.00
     - 2,809
   * - Top standard cells
     - 2,200
   * - Sum
     - 76,753
   * - L at 54%: 76,753 / 0.54
     - 142,135

The L is a W x H rectangle less its upper-right 0.35 W x 0.5 H, so its area
is 0.825 W H, and with W = 2H it is 1.65 H\ :sup:`2`. That gives H = 293.5
um and W = 587.0 um. The full-height left part is 1.3 H = 381.6 um wide,
and the notch, like the lower-right part under it, is 205.5 x 146.8 um.

Pins
~~~~

All slice pins are on one long edge. Counted from Paterna-RTU interface,
section Slice ports:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Ports
     - Pins
   * - ``box_req_*``, ``box_rsp_*`` (391 + 141 + 4)
     - 536
   * - ``ray_in_*`` (272 + 2) and ``ray_in_free``
     - 275
   * - ``miss_req_*``, ``miss_rsp_*`` (30 + 261 + 4)
     - 295
   * - ``leaf_*`` (128 + 2)
     - 130
   * - ``hit_*`` (96 + 2)
     - 98
   * - ``spill_*`` (69 + 2), ``fill_req_*`` (5 + 2), ``fill_rsp_*`` (69 + 1)
     - 148
   * - ``cfg_*`` (32 + 4)
     - 36
   * - ``scan_*`` (1 + 10 + 10), ``slice_id`` (2), ``clk``, ``rst``
     - 25
   * - Total
     - 1,543

The 152 um edge has 4,222 M3 tracks (0.036 um pitch) and 3,166 M5 tracks
(0.048 um pitch). The box pins take 536 of the 3,694 tracks of their half
(15%) and the other 1,007 pins 27% of the other half, which leaves room for
the M5 straps and for pins on every second track.

Measured
~~~~~~~~

The first synthesis at ``RAYS`` = 27 (commit ``5838b4e``) replaces the
estimates above. These are synthesis figures, before scan flops, taps and
placement repair, and the outlines are fixed from the placed figures at RTL
freeze.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell and macro area (um2)
   * - ``rtu_slice``
     - 27,078
     - 8,133
     - 9,046.0
   * - ``paterna_rtu`` (slices as black boxes)
     - 17,301
     - 5,620
     - 44,851.8 (slices at their outline)

A slice has eleven scan chains and the top eight (seven on ``clk``, one on
``ring_clk``), so that every chain stays under 800 flops. After placement
the slice core is 53.2% used and the top's L 54.5%, both within the flow's
allowance over the 52% and 54% that size the cores.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``7a78bb6``. From then on an RTL change needs a
reason from a report, a review or a failing test, recorded in ``runs/``.
Measured at the freeze (run signoff-1), the slice has 5,550 um2 of placed
standard cells and 4,850 um2 of SRAMs in a 163.46 x 125.82 um outline, at
53.8% after placement. Holding 52% there takes a 165.6 x 128.4 um outline,
and with slices of that size the top's L at 54% has a 648.7 x 326.5 um
bounding box. The run record RTL freeze and measured areas gives every
figure.

Since then the outlines are fixed in the level settings (``die_size``)
instead of being sized again from each synthesis. For the slice, the
5,550 um2 of placed cells and 4,850 um2 of SRAMs at 52% need a core of
20,000 um2, which at 1.3:1 with the 2.16 um core margin gives
165.6 x 128.4 um. The floorplan rounds that to 460 rows and whole sites,
with the die width 18 nm past a multiple of 144 nm so that mirrored copies
keep their pins on the M3 and M5 tracks: 165.618 x 128.52 um (21,285 um2).
For the top, its own 4,685 um2 of placed cells, the 2,809 um2 of page banks
and four slice outlines at 54% need an L of about 171,300 um2. The L is
1.65 H\ :sup:`2` (a 2:1 box less the notch), which gives a
648.7 x 326.5 um box, rounded to 648.702 x 326.7 um (211,931 um2). The lower
slice row then sits 7.83 um above the core, so that both edges of the
spine stay on the global router's 0.57 um grid. The locked limits hold
both outlines as die-area goals (slice 20,850 to 21,700 um2, top 207,600 to
216,000 um2), and the floorplan check holds the placed utilization within
one point of its target.

Placed cells
~~~~~~~~~~~~

The estimate above counted only what synthesis makes, about 26,000 cells
a slice and 16,000 for the top, or about 120,000 for the unit. Synthesis
now gives 28,693 and 18,052. Layout then adds cells that synthesis never
sees: taps and end caps in every row, the clock trees, hold buffers, port
buffers and the buffers of slew, load and timing repair. The scan swap
replaces each flop by its scan twin and adds none. So the planned size of
the unit is corrected, not its design: a slice places about 39,900 cells,
28,700 of them from synthesis, and the top about 44,800 of its own, for
about 204,200 in the whole unit. The sign-off's count of placed cells
leaves the taps and end caps out, which gives 37,404 for a slice and
33,975 for the top.

The first table counts the cells of the routed layouts of run signoff-9
(commit ``83f8820``, both levels laid out from the repaired RTL, the top
over the slice's views with the margins of run sliceview-3) by class, with fill and macros left out. The classes follow the names that
the flow gives. Taps and end caps are ``TAP_*`` and ``PHY_*``, the tree
builder's cells ``clkbuf_*``, hold buffers ``hold*``, port buffers
``input*``, ``output*``, the box ports' ``*port*`` and the scan stitch's
``scan_out_*_buffer``, and repair buffers ``rebuffer*`` and
``load_slew*``. Logic includes the few gates that timing repair remapped.
At the top, hold repair turns some port buffers into delay cells, and they
are counted as port buffers. The last column adds the four slices to the
top's own cells.

.. begin cell_classes.py rtu_slice=build/rtu_slice/final.def paterna_rtu=build/paterna_rtu/final.def

.. list-table::
   :header-rows: 1

   * - Class
     - ``rtu_slice`` cells
     - Area (um2)
     - ``paterna_rtu`` cells
     - Area (um2)
     - ``paterna_rtu`` with 4 x ``rtu_slice`` cells
     - Area (um2)
   * - Logic (synthesized gates and ties)
     - 20,213
     - 2,131.0
     - 11,522
     - 1,083.7
     - 92,374
     - 9,607.5
   * - Scan flops
     - 8,322
     - 3,033.7
     - 5,716
     - 2,083.6
     - 39,004
     - 14,218.4
   * - Flops off the chains (reset synchronizers)
     - 0
     - 0.0
     - 6
     - 2.3
     - 6
     - 2.3
   * - Clock gates
     - 124
     - 32.5
     - 46
     - 12.1
     - 542
     - 142.2
   * - Taps and end caps
     - 2,451
     - 71.5
     - 10,795
     - 314.8
     - 20,599
     - 600.7
   * - Clock tree buffers and inverters
     - 787
     - 130.5
     - 566
     - 87.2
     - 3,714
     - 609.2
   * - Hold buffers and delay cells
     - 4,523
     - 363.8
     - 5,443
     - 350.6
     - 23,535
     - 1,805.9
   * - Port buffers
     - 1,414
     - 181.4
     - 3,372
     - 652.4
     - 9,028
     - 1,378.1
   * - Repair buffers
     - 2,021
     - 181.6
     - 7,304
     - 553.5
     - 15,388
     - 1,279.7
   * - Total
     - 39,855
     - 6,126.0
     - 44,770
     - 5,140.1
     - 204,190
     - 29,644.0
   * - Fill, not counted above
     - 282,532
     - 8,078.2
     - 2,415,446
     - 70,215.2
     -
     -

.. end cell_classes.py rtu_slice=build/rtu_slice/final.def paterna_rtu=build/paterna_rtu/final.def

After detailed placement, before the clock trees and hold repair, the
same layouts had the cells below.

.. begin cell_classes.py rtu_slice=build/rtu_slice/7_dplace.def paterna_rtu=build/paterna_rtu/7_dplace.def

.. list-table::
   :header-rows: 1

   * - Class
     - ``rtu_slice`` cells
     - Area (um2)
     - ``paterna_rtu`` cells
     - Area (um2)
     - ``paterna_rtu`` with 4 x ``rtu_slice`` cells
     - Area (um2)
   * - Logic (synthesized gates and ties)
     - 20,221
     - 2,132.1
     - 11,560
     - 1,088.1
     - 92,444
     - 9,616.5
   * - Scan flops
     - 8,322
     - 3,033.7
     - 5,716
     - 2,083.6
     - 39,004
     - 14,218.4
   * - Flops off the chains (reset synchronizers)
     - 0
     - 0.0
     - 6
     - 2.3
     - 6
     - 2.3
   * - Clock gates
     - 124
     - 32.5
     - 46
     - 12.1
     - 542
     - 142.2
   * - Taps and end caps
     - 2,451
     - 71.5
     - 10,795
     - 314.8
     - 20,599
     - 600.7
   * - Port buffers
     - 1,414
     - 192.3
     - 3,382
     - 655.6
     - 9,038
     - 1,424.8
   * - Repair buffers
     - 2,266
     - 197.6
     - 7,047
     - 558.6
     - 16,111
     - 1,349.1
   * - Total
     - 34,798
     - 5,659.7
     - 38,552
     - 4,715.0
     - 177,744
     - 27,353.9

.. end cell_classes.py rtu_slice=build/rtu_slice/7_dplace.def paterna_rtu=build/paterna_rtu/7_dplace.def

Both tables are written by ``scripts/cell_classes.py`` with
``--kit build/kit/kit.json`` and the arguments in the comments around
each table, and ``--update doc/plan.rst`` writes both again from the next
run's build. The script checks that its total equals the DEF's component
count less fill and macros, and stops on a cell whose name fits no class.

Floorplan
---------

Placement
~~~~~~~~~

The left part of the L holds the four slices as two rows of two. Between
the rows runs a spine of top logic, 45 um tall, from the left edge to the
inner corner of the L, where it opens into the lower-right part under the
notch. The gap between the two slice columns is a plain channel of at most
12 um.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Placement
     - Contents
   * - Slice 0, lower left
     - ``MX``, pin edge up, box pins on its outer (left) half
   * - Slice 1, lower right
     - ``R180``, pin edge up, box pins on its outer (right) half
   * - Slice 2, upper left
     - ``MY``, pin edge down, box pins on its inner (right) half
   * - Slice 3, upper right
     - ``R0``, pin edge down, box pins on its inner (left) half
   * - Spine, left end
     - ray dispatch, leaf distribution, hit routing and the ring node,
       beside their pins
   * - Inner corner and lower-right part
     - spill crossbar, the four page banks, the L1 arbiter and the L1 port
       registers

Two rows of 118 um and the spine take 281 of the 293.5 um height, and two
columns of 152 um with the channel take 316 of the 381.6 um width
(derived). The 12 um of height stay at the top and bottom edges, and the
spine can grow into them if the global route needs it. Most of the 65 um of
width becomes a column on the right of the right slices, along the notch's
vertical inner edge, which brings the L1 pins of that edge down to the
inner corner. The inner corner lies at mid-height of the spine when the
lower row starts about 6 um above the bottom edge.

As built, the spine is 49.59 um tall and the lower row starts 5.4 um above
the core. The global route needed the extra height in the spine, and both
figures are whole cells of the global router's 0.57 um grid, so that no
cell of that grid is cut to a sliver along the slices' pin edges. The part
of the core beside and between the slices is held to 33% density during
placement to leave room for the wires along the spine (run record Routing
the top).

In the slice's own frame the pin edge is the bottom edge, with the box pins
on its left half. The macros sit along the opposite edge with their pin
sides toward the logic. The node-data macros stand upright on the box side,
beside the stack and box-interface logic, because their 256-bit outputs go
straight to the request registers.

Buses
~~~~~

The top carries each slice's box bus straight down on M7 to the bottom
edge, since the slices leave M7 free. The orientations above put the two
buses of a column over different halves of the lower slice, so each half
carries 536 wires on about 1,150 M7 tracks (a 74 um half at 0.064 um
pitch), which is 47%, or 58% if power takes a fifth of the tracks. An upper
slice's bus crosses the spine and the lower slice, about 170 um with no
repeater. The slice drives it from a register through a strong buffer
(``BUFx4f`` port buffers), and at the bottom edge each box port has a
``BUFx12f`` buffer straight under its pin, which drives an input's run up
into the slice. On
M7 the run has about 2.1 kOhm and 25 fF, which with the 5 fF port load
gives a wire delay of about 30 ps (derived from the flow's M7 resistance
and capacitance per um).

Dispatch, leaf and hit buses, node misses and returns, spill and fill,
configuration and the slices' scan chains run along the spine, with one
register stage for the far column. About 1,280 wires cross the spine at the
channel (derived, counting each broadcast data bus once), on 937 M4 and 703
M6 tracks in 45 um, which is 78% before power. The page banks stay out of
the spine for this reason.

Pin edges and layers
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 50 12 16

   * - Edge
     - Ports
     - Pins
     - Layers
   * - Left
     - ray dispatch, leaf hand-off, hit update, ring, scan, clocks and
       resets
     - 649
     - M4, M6
   * - Bottom
     - box tester 0 to 3
     - 2,144
     - M7
   * - Notch, both inner edges
     - L1
     - 597
     - M5, M7 on the horizontal edge, M4, M6 on the vertical edge

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only.

Power grid
~~~~~~~~~~

There are two nets, VDD and VSS. A slice has M1 rails and M5 and M6 straps,
with its supply pins on M6. The top's own rows get the same grid, M7 straps
join the M6 of the slices and of the top to M8, and M8 and M9 cover the
whole L. As built, the slice's M5 straps stand 1.8 um apart, because at
5.4 um its drop beside the tag macros was 1.83%, and the top's M5 and M6
straps 10.8 um apart, because at 5.4 um their rail vias took an M4 track in
every row of the spine (run records Second whole sign-off run of the slice
and Routing the top). The top's M8 and M9 straps also stand 10.8 um apart.
The analysis feeds each slice's current in at the slice's centre, and at
21.6 um the straps over that point gave 2.11% on VSS, over the top's
share, against 1.49% at 10.8 um (run record Static IR drop of the top).

Static IR drop is limited to 3% per rail. Because the drops add, we give
1.0% to a slice (from its M6 pins to its cells) and 2.0% to the top (from
M9 to the slices' pins and to its own cells). SRAM power for the analysis
is 2 mW per 256x128, 1.2 mW per 256x64 or 64x256, 0.8 mW per 128x64 and 0.3
mW per 32x46. A slice's macros thus draw 2 x 2 + 1.2 + 0.8 + 2 x 0.3 = 6.6
mW and the top's 4.8 mW, 31.2 mW in all (derived).

Port budgets
------------

Budgets are input and output delays against the mean clock arrival at the
registers. Every top port is driven by ``BUFx4_ASAP7_75t_R`` and loaded
with 5 fF. The time left inside is the period less the budget and the 35 ps
setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top ports
     - Budget (ps)
     - Left inside (ps)
   * - L1 (``l1_*``)
     - 400
     - 707.9
   * - Box tester (``box*``)
     - 455
     - 652.9
   * - Ray dispatch (``ray_*``)
     - 515
     - 592.9
   * - Leaf hand-off and hit update (``leaf_*``, ``hit_*``)
     - 625
     - 482.9
   * - Ring (``ring_in_*``, ``ring_out_*``), 40% of 10 ns
     - 4,000
     - 5,965
   * - Every port in ``shift``, 40% of 5 ns
     - 2,000
     - 2,965

The top registers every data and handshake port except the box ports, whose
wires run from the top pins straight to registers in the slice. The slice's
budgets split each path at its boundary.

.. list-table::
   :header-rows: 1
   :widths: 34 34 16 16

   * - Slice ports
     - Outside the slice
     - Slice input or output delay (ps)
     - Left inside (ps)
   * - ``box_req_ready``, ``box_rsp_valid``, ``box_rsp_data``
     - tester 455, top port buffer and wire 120
     - 575
     - 532.9
   * - ``box_req_valid``, ``box_req_data``, ``box_rsp_ready``
     - tester 455, top wire and port buffer 100
     - 555
     - 552.9
   * - ``ray_in_*``, ``leaf_*``, ``hit_*``, ``miss_*``, ``spill_*``,
       ``fill_*``, ``cfg_*``, ``rst``, ``scan_*``
     - top register, logic and spine wire, 40% of the period
     - 457
     - 650.9
   * - Every port in ``shift``
     - 40% of 5 ns
     - 2,000
     - 2,965

The box wire runs about 170 um on M7 with no repeater. Into the upper
slices it took 110 ps at SS from the top's port buffer to the slice pin
(34 ps in the buffer, 76 ps in the double-width wire, run route-3), and its
slew at the pin reached 228 ps, so the inputs keep 120 ps and the slice's
flow times them with a 250 ps input slew. The outputs are driven by a
``BUFx12f`` in the slice and keep 100 ps. Every other slice port faces a register in
the top, which gets 40% of the period for its clock-to-output delay, its
logic and the spine wire. Minimum input and output delays are 0 ps at both
levels.

Timing risks
------------

Without SLVT, the pick and the stack turn (cycles 3 to 5) carry the clock.
The pick is a ``RAYS``-wide oldest-first arbiter whose winner clears its
own ready bit in the same cycle, and the payload mux follows in the next
cycle. The stack turn reads the ``RAYS`` x 64 top-of-stack mux, which we
place as a column beside the stack file.

The 256-bit path from the node-data macros to the request registers is the
main congestion in a slice. The tag compare in cycle 7 runs from the tag
macros' outputs to the data macros' address pins.

The kit's macro models are abstracts characterized at 0.7 V and 25 C, with
one access time (218 ps) and one setup time (50 ps) at every corner. Every
path through a macro at SS is therefore an estimate, and its slack is
reported as one. The constraints derate the macro delays by 10% each way to
cover part of that error.

Long paths are fixed in the RTL until placed timing at SS, with scan flops,
clock gates, OCV and uncertainty, is within 5% of the period (57 ps).

Verification
------------

A Python model of the unit gives the expected leaf order, closest hit and
status of every ray from the node memory, the box results and the hit
updates. The self-checking testbench is written from the Paterna-RTU
interface document by an engineer other than the RTL's author, with models
of the box tester, the triangle side, the L1 and the ring, and it matches
every completion to its dispatch by number. The last column of the table
names the rows of Paterna-RTU design review that a run covers.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Run
     - What it does
     - Review findings
   * - ``+test=workload``
     - 4,000 all-hit cycles with every slice full and deep stacks
       included, and prints ``FIGURE visits_per_cycle``
     - R3, R9
   * - ``+test=misses``
     - two misses to one set two cycles apart, and coherent rays that miss
       one line
     - R2
   * - ``+test=deep``
     - page and memory spills, stacks of 76 and 77 entries
     - R7, R8
   * - ``+test=ooo``
     - box results and L1 returns in random order, with completions out
       of dispatch order
     - R11
   * - ``+test=reset_main``
     - ``rst_n`` with box tags and an L1 miss outstanding, a pulse
       shorter than a cycle, a transfer offered as reset asserts and in
       the first cycle after it ends
     - R4, R6
   * - ``+test=reset_ring``
     - ring traffic across ``ring_rst_n``, an access in the first cycle
       after it ends
     - R5
   * - ``+test=ring``
     - every register, the busy answer, error codes and retries
     -
   * - ``+test=rebuild``
     - a tree rebuilt in memory between two frames, with the invalidate
       command
     - R10
   * - ``+test=random``
     - random trees, rays and back-pressure on every port
     -

Assertions in the RTL check that at most one tag way matches (R2), that no
two node-data accesses collide (R3) and that a result reaches the next
request within 12 cycles on a hit, pops that empty the local levels
included (R8). The spill and fill protocol and the page pipeline that reads
and later writes each ray's spill depth are model-checked with ``make
model`` before their RTL, and every counterexample becomes a bench case. A
short four-state simulation checks that no control output is unknown after
reset (R10), and a scan shift simulation runs through every chain. The
project's floorplan check holds utilization at both levels (R13), the slice
orientations (R1) and the pin sides. The top's global route must end with
no overflow over the lower slices (R1) and in the spine (R12).
