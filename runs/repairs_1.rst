Functional repairs at the ports
===============================

Four faults broke rules of the Paterna-RTU interface at the top's ports on
the RTL of release 1.0.1 (commit ``bcb7d1b`` holds it unchanged). Each got a
bench case that fails on that RTL, an RTL change listed in the RTL freeze
record, and the design was laid out again once for all four (run
signoff-7). Run repairs-1 is the bench on both RTLs: the new cases on the
old RTL, where each fails, and all twelve runs on the repaired RTL, where
every run passes.

Slot given away before its depth clear
--------------------------------------

The slice freed a ray's slot when its own leaf port handed the completion
to the top (``leaf_if``, ``release_valid``). The completion then waited in
the top's leaf column stage and in ``leaf_arb``, which holds it while a
spill or fill of that slice is in the top's column stages, and only
``leaf_arb`` takes it and issues the depth clear. A ray given the slot in
between spilled behind the old ray's spill at the old ray's depth, and the
clear then set the depth to 0 under its spilled entries. The dispatch
credits only count rays per slice, so they did not prevent it.

The top now sends each slice a slot release when the leaf port takes the
completion (``leaf_release_valid`` and ``leaf_release_slot``, registered once,
twice for slices 1 and 3), and the slice frees the slot only then. The
release passes fewer registers than a ray sent on the returned credit, so
it reaches the slice first, and the choice of slice and the dispatch rules
are unchanged (read from the RTL's stages, not measured).

Stale box request after a short main reset
------------------------------------------

Slices 1 and 3 take the main reset through two registers, the others
through one. After a pulse shorter than about two cycles, the top and the
testers left reset at the second edge, while the far slices' port
registers were cleared only at the third and fourth. ``boxK_req_valid``
came straight from that register and was the one port not gated by the
slice's reset. It is now gated like the others, so from the third edge
after ``rst_n`` falls every valid is low until it offers work of a ray
taken after the reset, for a pulse of any length.

Ring answers across a main reset
--------------------------------

The ring node learned of a main reset only by sampling the synchronized
main reset on ``ring_clk``. A pulse of 0.3 ns leaves that level high for
1.4 to 2.6 ns, which a 10 ns ``ring_clk`` catches at about one phase in
five, so ``STATUS[0]`` stayed 0 and an access under way was answered with
its result although the reset had cleared the register. A held result was
dropped only if a packet arrived while the level was seen, and
``ring_regs`` recorded ``performed`` only at the start of the access.

The ring node now takes ``rst_n`` through its own reset synchronizer on
``ring_clk``, which asserts at once and releases on ``ring_clk``, then
through two stages, and one more stretches the shortest pulse to two ring
cycles. While it is seen, the access under way and any held result are
marked spoiled, so their repeat is answered with error 2 also after the
reset, and a packet that gets error 2 while its request is still open
keeps the late result from being held. ``ring_regs`` carries out no access
from the reset until the ring node's view of it has come back to ``clk``
and gone, so a request raised before the reset cannot write a register
after it. A first attempt with a flag that the reset set and the ring side
cleared failed sign-off's crossing check, which wants the first stage of
an asynchronously asserted reset to feed only its second stage.

Ring output changed by the ring reset
-------------------------------------

The answer term included the asynchronously asserted ring reset, and
``ring_out_data`` uses the answer combinationally, so a ring reset just
before an edge changed a header already on its way to the next node, while
the forwarding register took the request's own data word at that edge.
The term is gone. The ring reset reaches the answer only through
``header_ours``, which it clears at the next edge, so ``ring_out`` changes
only on ``ring_clk`` edges. The answer kind still depends on the data word
that arrives in the same cycle, which the integration notes now give as a
path of its own with 1,965 ps inside the unit.

Bench cases
-----------

Each case below was run on the RTL of ``bcb7d1b`` with the bench of
commit ``b25c0ba``, and on the repaired RTL with the same bench. Sign-off's
bench check (``signoff run signoff/paterna_rtu.toml --only
lock,design,bench``) on ``bcb7d1b`` fails exactly the runs ``deep``,
``reset_main``, ``reset_ring`` and ``stack``, with the first failures in
the table. On the repaired RTL all twelve runs pass (the bench check of
run signoff-7 at commit ``0e563a1``, both levels). Where a first failure
stopped a run before a later case, the later case was run in a local copy
of the bench with the earlier phases skipped; that copy was not kept, and
those figures come from an earlier run of the same cases.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run and phase
     - First failure on ``bcb7d1b``
   * - Slot reuse, terminated ray
     - ``+test=stack``, slot reuse
     - dispatch 108 holds ray number 0x40 from its first box request in
       cycle 74,060, before the number's last ray completed in cycle
       74,152 (85,127.5 ns)
   * - Slot reuse, overflowed ray
     - ``+test=deep``, slot reuse after an overflow
     - the unit's assertion at ``stack_pages.sv:264`` at 50,778 ns; with
       assertions off, a stack write at ray number 0x40 memory depth 0
       while its holder had made no push for it (50,780.7 ns)
   * - Stale box request
     - every run's valid check and ten 0.2 ns pulses in
       ``+test=reset_main``
     - a valid not low at edge 3 of the main reset (box 1 and 3,
       22,177.1 ns); with that check at edge 4, box 1 offers beat 0 of a
       ray not taken since the reset (44,942.8 ns)
   * - Ring access across a main reset
     - ``+test=reset_main``, final phases
     - the repeat of a ``ROOT`` write after a 300 ps pulse answered
       ``85000100 00001040`` instead of error 2 (53,928.3 ns); a
       ``STACK_BASE`` read answered with its old value; a 25 ns reset left
       a write answered as done; ``STATUS`` read ``00000002`` in the
       window after a pulse
   * - Ring output on the ring reset
     - ``+test=reset_ring``, six ``ID`` reads with ``ring_rst_n`` falling
       0.05 to 1 ns before the edge, sampled through 300 ps of wire
     - the read met by the fall 0.10 ns before the edge reached the next
       node as ``85000000 0badf00d`` (1,791.3 ns)

Random traffic was tried outside the bench: eight seeds of 300 rays on
small trees all failed on ``bcb7d1b`` (seven on the ray number check, one
on the memory depth check) and all passed on the repaired RTL. A run of
that size takes 3 to 13 s, which the bench's time budget cannot hold, so
it is not one of the twelve runs.

What the bench cannot see: spills to the eight page entries stay inside
the unit, so a wrong page depth shows only through the ray number check
or the unit's own assertion. L1 requests carry no ray, so after a reset
the bench checks only that none comes before the first new ray. Only one
``STATUS`` read per pulse falls in the two-cycle window.
