Paterna-RTU interface
=====================

Paterna-RTU walks bounding volume hierarchies (BVH) for one ray-tracing
core. This document gives everything that can be seen at the ports of the
top level ``paterna_rtu`` and of the hardened slice ``rtu_slice``: port
lists, field layouts, the traversal that the ports must show, the
registers on the register ring, reset behaviour, and the outcome wherever
two requests can meet on one address or resource. A bench built from this
document alone must be able to check the unit.

Bits are numbered from 0 at the least significant end. A field written as
``[a:b]`` is a bit range of the named word. Memory is byte addressed and
little endian, so byte ``k`` of a 32-byte beat lies in bits ``[8k+7:8k]``.
Floating-point values are IEEE-754 single precision and the unit never
does arithmetic on them. It only moves and compares their bit patterns
where stated.

Conventions
-----------

Every data interface is valid/ready. A transfer happens on a rising edge of
its clock when valid and ready are both high. Once valid is high, the
sender holds valid and data until the transfer. Ready may change at any
time and may depend on valid, except where a port states a rule for it
(``hit_ready``, see `Hit update`_). The ring has no ready (see `Register
ring`_).

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``RAYS``
     - 27
     - ray slots in one slice (package constant ``RAYS``)
   * - ``SLICES``
     - 4
     - traversal slices
   * - box tag pool
     - 32
     - box requests outstanding per slice
   * - miss table
     - 16
     - node lines outstanding per slice
   * - local stack levels
     - 4
     - per ray, level 0 in flops and levels 1 to 3 in the stack register file
   * - page entries
     - 8
     - per ray, in the top's page banks (``PAGE_DEPTH``); RAYS may be at most 32
   * - memory entries
     - 64
     - per ray, in memory behind the L1 port
   * - maximum stack
     - 76
     - entries per ray, the sum of the three rows above

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - main clock, 875 MHz (period 1142.857 ps); 200 MHz in scan shift
   * - ``rst_n``
     - in
     - main reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - register ring clock, 100 MHz, asynchronous to ``clk``; 200 MHz in scan shift
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - scan shift enable, low in functional mode
   * - ``scan_in[51:0]``
     - in
     - scan chain inputs, one bit per chain
   * - ``scan_out[51:0]``
     - out
     - scan chain outputs, one bit per chain

Chains 0 to 43 belong to the slices (eleven per slice, slice ``s`` holds
chains ``11s`` to ``11s+10``), chains 44 to 50 to the top's ``clk`` logic
and chain 51 to the ring node, which is clocked by ``ring_clk``. Chains are
stitched after placement. In the RTL the scan outputs are driven low, the
top passes each slice's eleven scan inputs straight to its pins, and
nothing else reads a scan input.

Ray dispatch
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``ray_valid``
     - in
     - 1
   * - ``ray_ready``
     - out
     - 1
   * - ``ray_data``
     - in
     - 256

``ray_data`` is the ray word, which the unit also keeps in its ray-state
memory:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``, ``[63:32]``, ``[95:64]``
     - origin x, y, z
   * - ``[127:96]``, ``[159:128]``, ``[191:160]``
     - inverse direction x, y, z
   * - ``[223:192]``
     - ``t_min``, start of the ray's extent
   * - ``[255:224]``
     - ``t_hit``, closest hit so far (the caller sets it to the end of the extent)

Every accepted ray gets a 16-bit dispatch number: the number of rays
accepted since reset, modulo 65,536, so the first ray after reset is 0.
The number comes back in the ray's completion. The top sends the ray to
the slice with the most free slots, the lowest slice index on a tie.
``ray_ready`` is high only when some slice has a free slot, no cache
invalidate is pending and the unit is out of reset. It is low in the cycle
after each ray taken and until the slice chosen for that ray takes it,
which can last as long as that slice's box port holds a request. A
completion taken at a ``clk`` edge frees its slot for the choice of slice
of a ray taken two edges later or after.

A ray starts at the root node given by register ``ROOT`` when the slice
takes it. ``ROOT`` and ``STACK_BASE`` may only be written while no ray is
in flight.

Node format
-----------

A node is 64 bytes at a 64-byte aligned address ``A``. It is read through
the L1 port as two 32-byte beats, beat 0 at ``A`` and beat 1 at ``A + 32``.
Node bit ``n`` is bit ``n`` of beat 0 for ``n < 256`` and bit ``n - 256``
of beat 1 otherwise.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - leaf mask: child ``i`` is a leaf when bit ``i`` is set
   * - ``[31:8]``
     - child base, bits ``[31:8]`` of a 256-byte aligned address ``B``
   * - ``[511:32]``
     - child bounds, read by the box tester only

Child ``i`` (0 to 7) is at address ``B + 64 i``, modulo 2\ :sup:`32`.
The unit passes the whole node to the box tester and reads only bits
``[31:0]`` itself. The header word ``[31:0]`` is called the child word
below.

Box tester ports
----------------

There is one tester interface per slice, ``K`` = 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``boxK_req_valid``
     - out
     - 1
   * - ``boxK_req_ready``
     - in
     - 1
   * - ``boxK_req_data``
     - out
     - 391
   * - ``boxK_rsp_valid``
     - in
     - 1
   * - ``boxK_rsp_ready``
     - out
     - 1
   * - ``boxK_rsp_data``
     - in
     - 141

A node visit sends two request beats, beat 0 and then beat 1, with no
other beat of the same slice between them:

.. list-table::
   :header-rows: 1

   * - Bits of ``boxK_req_data``
     - Field
   * - ``[255:0]``
     - node bits ``[256b+255:256b]`` for beat ``b``
   * - ``[383:256]``
     - ray word bits ``[128b+127:128b]``, with the current ``t_hit``
   * - ``[388:384]``
     - request tag
   * - ``[389]``
     - beat ``b``
   * - ``[390]``
     - root: set when the node is the ray's first visit

The tester answers each visit exactly once, in any order, with the tag of
its request:

.. list-table::
   :header-rows: 1

   * - Bits of ``boxK_rsp_data``
     - Field
   * - ``[17i+15:17i]``
     - distance key of child ``i``, an unsigned 16-bit number
   * - ``[17i+16]``
     - child ``i`` was hit
   * - ``[140:136]``
     - tag

A tag is not used again by the slice until its result has been taken. A
result whose tag is not outstanding is a protocol error of the tester, and
its effect is undefined.

Traversal
---------

Each ray is traversed alone, and its leaf order and closest hit depend
only on the node contents, the box results and the hit updates, never on
timing or on other rays.

A ray holds a stack of entries. An entry is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``
     - child word of the visited node (child base and leaf mask)
   * - ``[39:32]``
     - hit mask: children still to be visited
   * - ``[63:40]``
     - child order: ``[3k+42:3k+40]`` is the index of the ``k``-th child

When the result of a visit to node ``N`` arrives, the ray takes a stack
turn:

1. The children are put in order: hit children first, by ascending key,
   the lower index first on equal keys, then the missed children by
   ascending index. This is the child order.
2. If no child was hit, the turn is a pop (step 5).
3. Otherwise the first child in the order is the next child. If more than
   one child was hit, an entry is pushed with ``N``'s child word, the hit
   mask of the other hit children and the child order.
4. A push when the stack already holds 76 entries ends the ray with status
   overflow (2). The entry is not pushed and the next child is not taken.
5. A pop takes the top entry, picks the first child in its order whose
   hit-mask bit is set, and clears that bit. An entry whose mask becomes
   empty leaves the stack. A pop of an empty stack ends the ray with status
   no hit (0) or hit (1), by whether a hit update has hit.

The next child ``c`` of child word ``W`` is at address
``{W[31:8], 8'b0} + 64 c``. If bit ``c`` of ``W`` is clear, the child is
visited. If it is set, the child is a leaf: the slice sends a leaf
hand-off and parks the ray until its hit update arrives, and then takes a
pop.

A hit update with the hit bit set writes the hit distance into the ray's
``t_hit`` and records the primitive. Every later box request carries the
new ``t_hit``. The unit does not compare distances: the triangle side only
reports hits nearer than the ``t_hit`` that it was sent. A hit update that
answers its ray's hand-off and has the terminate bit set ends the ray with
status terminated (3), with or without the hit bit. A hit is applied
first.

Leaf hand-off and completion
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``leaf_valid``
     - out
     - 1
   * - ``leaf_ready``
     - in
     - 1
   * - ``leaf_data``
     - out
     - 128

One port carries both leaf hand-offs and ray completions:

.. list-table::
   :header-rows: 1

   * - Bits
     - Leaf hand-off
     - Completion
   * - ``[31:0]``
     - leaf address
     - primitive of the closest hit, 0 without a hit
   * - ``[63:32]``
     - ``t_hit``
     - ``t_hit``
   * - ``[95:64]``
     - ``t_min``
     - status in ``[65:64]``, zero above
   * - ``[111:96]``
     - dispatch number
     - dispatch number
   * - ``[119:112]``
     - ray number: slice in ``[119:118]``, slot in ``[117:112]``
     - ray number
   * - ``[120]``
     - 0
     - 1
   * - ``[127:121]``
     - entries on the ray's stack
     - entries on the ray's stack

Status is 0 for no hit, 1 for hit, 2 for stack overflow and 3 for
terminated by the triangle side. The ray number names the slot that the
ray holds until its completion is taken. The slot is then free, and a
later ray may get the same number. Leaves of one ray leave in traversal
order. Leaves and completions of different rays are interleaved in any
order.

Hit update
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``hit_valid``
     - in
     - 1
   * - ``hit_ready``
     - out
     - 1
   * - ``hit_data``
     - in
     - 96

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``
     - hit distance
   * - ``[63:32]``
     - primitive
   * - ``[79:64]``
     - dispatch number of the ray
   * - ``[87:80]``
     - ray number, as in the leaf hand-off
   * - ``[88]``
     - hit
   * - ``[89]``
     - terminate: end the ray after this update (any-hit rays)
   * - ``[95:90]``
     - reserved, not read by the unit

Exactly one hit update answers each leaf hand-off, after the hand-off and
before the next hand-off of that ray. An update for a ray that is not
waiting for one, or whose dispatch number differs from the slot's, is
taken and dropped.

We call an update applied when it has the hit bit set and answers the
hand-off that its ray waits for. The unit then writes the distance into
the ray's state before the ray goes on.

The unit holds up to two updates at the port and passes them on in the
order taken, each to the slice that its ray number names. Slices 0 and 2
each have a path of their own from the port, and slices 1 and 3 share
one. A slice takes an update that it drops, or one without a hit, in one
cycle. An applied update keeps its slice busy until the distance is
written. That write waits for other uses of the slice's ray state, and
these include a box request held on the slice's box port, so no cycle
bound can be given for it. The ray shows nothing at the ports before its
write is done, so an applied update counts as open from the edge that
takes it until the next box request, leaf hand-off or completion of its
ray is taken.

Outside reset, ``hit_ready`` keeps to the following rule. Take any edge at
which ``hit_ready`` is high, and call C the update taken there, B the one
taken before C and A the one before B.

1. ``hit_ready`` is low at the next edge only if C was taken. It never
   falls while the port is idle.
2. It is low at the next edge only if B is held up on its path. That
   requires A and B to name slices on the same path, or an applied update
   taken before B to be open on B's path.
3. If no applied update taken before B is open on B's path at that next
   edge, ``hit_ready`` is low there for one edge and high again at the one
   after, because a slice is busy for one cycle with an update that it
   does not apply.

For example, updates for slices 0, 2, 1, 0, 3 and 2, sent to an idle port
at consecutive edges, are all taken without a low cycle when no applied
update is open, because no two neighbours share a path. Updates for slices
1, 3 and 0 may lower ``hit_ready`` for one cycle after the third.

The rule leaves out when ``hit_ready`` rises after an applied update's
write, and it does not tell slices 1 and 3 apart. It is the rule of the
top's port. At the slice's own port (``rtu_slice``), ``hit_ready`` is low
in the cycle after each update taken and while an applied update is
written.

L1 port
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``l1_req_valid``
     - out
     - 1
   * - ``l1_req_ready``
     - in
     - 1
   * - ``l1_req_write``
     - out
     - 1
   * - ``l1_req_addr``
     - out
     - 32
   * - ``l1_req_be``
     - out
     - 32
   * - ``l1_req_tag``
     - out
     - 8
   * - ``l1_req_wdata``
     - out
     - 256
   * - ``l1_rsp_valid``
     - in
     - 1
   * - ``l1_rsp_ready``
     - out
     - 1
   * - ``l1_rsp_tag``
     - in
     - 8
   * - ``l1_rsp_data``
     - in
     - 256

Every request addresses one 32-byte aligned beat (``l1_req_addr[4:0]`` is
zero) and gets exactly one response with its tag, in any order. A read
returns the beat in ``l1_rsp_data``. A write stores the bytes whose
``l1_req_be`` bit is set and is acknowledged by a response whose data is
not read. ``l1_req_be`` is all ones on reads. Two kinds of request use the
port:

.. list-table::
   :header-rows: 1

   * - Request
     - Write
     - Tag
   * - node beat read
     - 0
     - ``{1'b0, slice[1:0], miss entry[3:0], beat}``
   * - stack entry write
     - 1
     - ``{2'b10, sequence[5:0]}``, sequence counting stack writes since reset,
       modulo 64
   * - stack entry read
     - 0
     - ``{2'b11, slot[5:0]}``

A node miss reads both beats of the line, beat 0 first. A stack entry
of ray number ``r`` at memory depth ``m`` (0 to 63) is at byte address
``STACK_BASE + (r * 64 + m) * 8``. It is written with the eight byte
enables of its lane and read as the beat that holds it. At most one stack
read is outstanding. A stack read is issued only when every stack write
has been acknowledged, so a read always returns what the last write to
that address stored.

The unit never writes nodes. Node memory must not change while a ray is
in flight, and cached nodes stay valid until the invalidate command.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``ring_in_valid``
     - in
     - 1
   * - ``ring_in_data``
     - in
     - 32
   * - ``ring_out_valid``
     - out
     - 1
   * - ``ring_out_data``
     - out
     - 32

The ring runs on ``ring_clk``. Every word on ``ring_in`` appears on
``ring_out`` one ``ring_clk`` cycle later, unless the node replaces it.
The forwarding register has no reset, so words keep passing while the node
is in reset. A packet is two consecutive valid words, a header and a data
word:

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - ``[23:0]``
     - register byte address
   * - ``[29:24]``
     - node number; this unit answers to 5 (``RING_NODE``)
   * - ``[31:30]``
     - kind: 0 read, 1 write, 2 answer, 3 error

A read or write with this node's number, arriving while the node is out
of reset, is answered in place: the header leaves with kind 2 or 3, and
the data word leaves as the read data (read), unchanged (write), or as an
error code (error). All other words pass unchanged. A packet addressed to
the node while it is in reset passes unchanged, so the ring master sees
its own request return and sends it again.

.. list-table::
   :header-rows: 1

   * - Error code
     - Meaning
   * - 1
     - busy: a main-clock access is under way, send the same request again
   * - 2
     - the main clock domain is in reset
   * - 3
     - no register at this address

Registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Description
   * - ``0x000``
     - ``ID``
     - ring
     - read
     - ``0x52545501``
     - unit identifier
   * - ``0x004``
     - ``SCRATCH``
     - ring
     - read, write
     - 0
     - free for the ring master
   * - ``0x008``
     - ``STATUS``
     - ring
     - read
     - 
     - ``[0]`` main clock domain in reset. ``[1]`` main-clock access under
       way, 1 from the first request of an access until the handshake is
       idle again, which is up to three ``ring_clk`` cycles after its result
       is held at the rated clocks.
   * - ``0x100``
     - ``ROOT``
     - main
     - read, write
     - 0
     - root node address of every new ray, written only as `Ray dispatch`_
       allows
   * - ``0x104``
     - ``STACK_BASE``
     - main
     - read, write
     - 0
     - base address of the stack area in memory, written only as `Ray
       dispatch`_ allows
   * - ``0x108``
     - ``CONTROL``
     - main
     - read, write
     - 0
     - write 1 to ``[0]`` to invalidate the node caches; ``[0]`` reads 1 until done
   * - ``0x10C``
     - ``RAYS_DONE``
     - main
     - read
     - 0
     - completions taken at the leaf port, modulo 2\ :sup:`32`
   * - ``0x110``
     - ``VISITS``
     - main
     - read
     - 0
     - beat-0 transfers on the box ports, modulo 2\ :sup:`32`
   * - ``0x114``
     - ``MISSES``
     - main
     - read
     - 0
     - node lines requested from the L1, modulo 2\ :sup:`32` (a miss merged
       into a line already requested does not count)

Ring registers answer at once. A main-clock register is reached through a
handshake crossing, which takes longer than a packet takes to pass, so an
access takes two packets:

1. The first request is answered with error 1 (busy), and the node starts
   the access in the main clock domain. A write is done there exactly
   once.
2. When the access is done, the node holds its result. The next request
   with the same header (and, for a write, the same data) is answered with
   kind 2 and the read data, and the held result is dropped.

The ring has one master for these registers. After a busy answer it sends
the same request again, and no other main-clock request to this node,
until it gets the result or error 2.

While ``STATUS[1]`` reads 1, every other main-clock request is answered
busy. A held result is dropped when a different main-clock request
arrives, which then starts its own access. Writing bits of ``CONTROL``
other than ``[0]``, or writing a read-only register, is answered with
error 3. A request answered with error 3 changes nothing, neither a
register nor an access under way or its held result.

The invalidate command waits until no ray is in flight in any slice, then
clears every valid bit of the four node caches in one cycle. From the
write until it is done, ``ray_ready`` is low. With rays in flight, the
command is done, ``CONTROL[0]`` reads 0 and ``ray_ready`` may rise on the
fourth ``clk`` edge after the last completion is taken at the leaf port,
or on the third when that completion came from slice 0 or 2. The valid
bits are cleared two edges later, before a ray taken then reaches a
slice.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` low
     - Reset reaches the main clock logic at once through the reset
       synchronizer, even for a pulse shorter than a clock cycle. Every
       ray is dropped, the page banks are empty, the node caches are
       invalid, ``ROOT``, ``STACK_BASE``, ``CONTROL`` and the counters read
       0, and the dispatch number restarts at 0. From the first edge after
       ``rst_n`` falls, ``ray_ready``, ``hit_ready``, ``boxK_rsp_ready``
       and ``l1_rsp_ready`` are low. From the third edge, ``leaf_valid``,
       ``boxK_req_valid`` and ``l1_req_valid`` are low until they offer
       work of a ray taken after the reset, also when the reset has ended
       before that edge.
       From the third rising edge of ``ring_clk`` after ``rst_n`` falls,
       ``STATUS[0]`` reads 1 and main-clock requests are answered with
       error 2, for at least two ``ring_clk`` cycles. The repeat of an
       access that was under way, or whose result was held, when ``rst_n``
       fell, or whose first request arrived before that third edge, is
       answered with error 2 from that edge on, also after the reset has
       ended. A repeat that arrives earlier may still get the result. The
       registers read their reset values afterwards, whatever that access
       wrote.
   * - ``rst_n`` high again
     - The main clock logic leaves reset on the second rising edge of
       ``clk``, and the readies may rise from then on. A transfer offered
       in the first cycle after that is taken normally. Within six
       ``ring_clk`` cycles after that edge, ``STATUS[0]`` reads 0 and
       main-clock requests are served again.
   * - ``ring_rst_n`` low
     - The ring node forgets the access in flight and any held result. A
       write in flight when ``ring_rst_n`` falls is done once or not at
       all. Packets pass unchanged. ``SCRATCH`` reads 0 afterwards. The
       main-clock registers keep their values.
   * - ``ring_rst_n`` high again
     - The node answers a packet whose header arrives in the cycle after
       the second rising edge of ``ring_clk``, and every later one.

``rst_n`` is the reset of the whole ray-tracing core's main clock domain.
The box testers, the triangle side and the L1's return queue for this
unit drop their outstanding work with it, so no result, hit update or L1
response for a request made before the reset arrives after it.

The requester lies outside the ray-tracing core, but it must follow
``rst_n`` too, because it names its rays by counting the rays that the
unit accepts, and the unit's count restarts at 0. When ``rst_n`` is
asserted, the requester takes every ray that it sent and has not seen
complete as dropped, and numbers the next accepted ray 0. For example,
with 1,000 rays accepted before the reset, the first ray after it is 0,
not 1,000. A requester that kept counting would match every later
completion to the wrong ray and wait forever for the dropped ones.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Where
     - Outcome
   * - Two rays miss the same node line
     - The miss table merges them: one line read, both rays continue
       after the fill.
   * - Two misses fill the same cache set
     - Each fill writes only its own way, through the tag bit mask. At most
       one way matches a tag (assertion).
   * - A hit update and a visit of the same ray
     - Cannot meet: a ray with a leaf outstanding is parked.
   * - A spill and a fill of the same ray
     - The fill waits while a spill of that ray is queued in the slice or
       held in the top's stage, so it never overtakes the spill. The ray's
       next stack turn waits for the fill.
   * - Two slices on one page bank
     - Round-robin between slices, one access per bank per cycle.
   * - Stack write and read of one memory address
     - The read waits until every stack write has been acknowledged.
   * - Two stack writes to one memory address
     - The L1 must complete them in the order they were issued (a finished
       ray's last write and the next ray's first write in that slot).
   * - Two stack writes with one sequence number
     - Cannot meet: a write waits while its sequence number is still
       outstanding.
   * - A completion and a spill or fill of its ray
     - The completion waits until every spill of the ray has been taken and
       its fill answered, and while a request of the ray is in the top's
       stage or page pipeline, so the depth clear comes last.
   * - Two requests of one ray in the page pipeline
     - The request waits while the ray is between the depth read and its
       write-back.
   * - A page answer and a memory answer for one slice
     - Cannot meet: a slice has at most one fill in the page pipeline.
   * - Leaves and completions of four slices
     - Round-robin onto the leaf port; a slice's own order is kept.
   * - Node misses and stack traffic on the L1 port
     - Round-robin between the two; order between them is free.
   * - Ring access and the unit's own counter update
     - The read returns the counter's value at some cycle during the
       access, which includes every event up to four ``clk`` cycles before
       that cycle. ``MISSES`` counts a line when the slice asks for it,
       which can be before its read appears on the L1 port.
   * - A ray dispatched while an invalidate waits
     - Cannot meet: ``ray_ready`` is low until the invalidate is done.

Slice ports
-----------

``rtu_slice`` is hardened once and placed four times. Its interface to the
top is internal to the unit and listed here for integration. Slot numbers
are ``SLOT_W = 5`` bits wide at ``RAYS = 27``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst``
     - in
     - 1
     - clock and synchronous reset, active high, registered in the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 11, 11
     - scan
   * - ``slice_id``
     - in
     - 2
     - slice index, tied at the top
   * - ``ray_in_valid``, ``ray_in_ready``, ``ray_in_data``
     - in, out, in
     - 272
     - ``{dispatch number, ray word}``
   * - ``box_req_*``, ``box_rsp_*``
     -
     - 391, 141
     - as ``boxK_*``
   * - ``leaf_valid``, ``leaf_ready``, ``leaf_data``
     - out, in, out
     - 128
     - as the top's leaf port, slice field from ``slice_id``
   * - ``leaf_release_valid``, ``leaf_release_slot``
     - in, in
     - 1, SLOT_W
     - slot whose completion the top's leaf port has taken
   * - ``hit_valid``, ``hit_ready``, ``hit_data``
     - in, out, in
     - 96
     - as the top's hit port
   * - ``miss_req_valid``, ``miss_req_ready``, ``miss_req_data``
     - out, in, out
     - 30
     - ``{miss entry[3:0], line address[31:6]}``
   * - ``miss_rsp_valid``, ``miss_rsp_ready``, ``miss_rsp_data``
     - in, out, in
     - 261
     - ``{miss entry[3:0], beat, data[255:0]}``
   * - ``spill_valid``, ``spill_ready``, ``spill_data``
     - out, in, out
     - 64 + SLOT_W
     - ``{slot, entry}``
   * - ``fill_req_valid``, ``fill_req_ready``, ``fill_req_slot``
     - out, in, out
     - SLOT_W
     - ask for the ray's newest spilled entry
   * - ``fill_rsp_valid``, ``fill_rsp_data``
     - in, in
     - 64 + SLOT_W
     - ``{slot, entry}``; always taken
   * - ``cfg_root``
     - in
     - 32
     - ``ROOT``
   * - ``cfg_invalidate``
     - in
     - 1
     - pulse: clear every valid bit
   * - ``cfg_busy``
     - out
     - 1
     - a ray is in flight
   * - ``cfg_visit``, ``cfg_miss``
     - out
     - 1
     - pulses for the counters

A slice spills a ray's oldest local entry when a push finds four local
levels full, and asks for a fill when a pop empties the local levels while
spilled entries remain. It offers a ray's completion only after every
spill of that ray has been taken. The top keeps each ray's spill depth.
A spill at depth ``d`` goes to page entry ``d`` when ``d < 8`` and to
memory depth ``d - 8`` otherwise; a fill takes depth ``d - 1``. Page
entry ``d`` of slot ``k`` in slice ``s`` lies in bank ``k mod 4`` at row
``(s * 8 + k div 4) * 8 + d``. The top clears a ray's spill depth when it
takes the ray's completion from the slice, and releases the slot only when
the leaf port has taken that completion, so the slot's next ray always
starts at depth 0.
