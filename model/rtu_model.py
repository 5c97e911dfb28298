"""Reference model of the traversal seen at the ports of paterna_rtu."""

from dataclasses import dataclass, field

M32 = 0xFFFFFFFF
MAX_STACK = 76
NODE_BYTES = 64

STATUS_MISS = 0
STATUS_HIT = 1
STATUS_OVERFLOW = 2
STATUS_TERMINATED = 3

MODE_ABSENT = 0
MODE_HIT = 1
MODE_CULL = 2
MODE_SELECT = 3


def rotl(x, r):
    return ((x << r) | (x >> (32 - r))) & M32


def mix32(x):
    x &= M32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & M32
    x ^= x >> 15
    x = (x * 0x846CA68B) & M32
    x ^= x >> 16
    return x


def visit_hash(h, address):
    return ((h * 0x01000193) & M32) ^ address


def ray_fields(ray):
    return [(ray >> (32 * k)) & M32 for k in range(8)]


def with_t_hit(ray, t_hit):
    return (ray & ((1 << 224) - 1)) | (t_hit << 224)


def child_field(node, i):
    return (node >> (32 + 60 * i)) & ((1 << 60) - 1)


def box_test(node, ray, root=False):
    """Test model of the box tester.

    Child i reads 60 bounds bits f = node[32+60i +: 60]. f[1:0] is the mode
    (0 absent, 1 hit, 2 hit when the key is below t_hit[23:8], 3 hit when bit
    f[6:2] of origin y is set), f[14:7] is the high byte of the key, and the
    low byte mixes the whole ray word, t_hit included, with the bounds bits.
    Returns a list of (hit, key) for the eight children.
    """
    ox, oy, oz, dx, dy, dz, t_min, t_hit = ray_fields(ray)
    fold = (ox ^ rotl(oy, 5) ^ rotl(oz, 11) ^ rotl(dx, 17) ^ rotl(dy, 23)
            ^ rotl(dz, 29) ^ rotl(t_min, 3) ^ rotl(t_hit, 13))
    result = []
    for i in range(8):
        f = child_field(node, i)
        fx = (f & M32) ^ ((f >> 28) & M32)
        low = mix32(fold ^ fx ^ ((i * 0x9E3779B9) & M32)) & 0xFF
        key = (((f >> 7) & 0xFF) << 8) | low
        mode = f & 3
        if mode == MODE_ABSENT:
            hit = False
        elif mode == MODE_HIT:
            hit = True
        elif mode == MODE_CULL:
            hit = key < ((t_hit >> 8) & 0xFFFF)
        else:
            hit = bool((oy >> ((f >> 2) & 31)) & 1)
        result.append((hit, key))
    return result


def triangle_test(leaf_address, t_hit, t_min):
    """Test model of the triangle side.

    Returns (hit, distance, primitive, terminate). A hit is always nearer
    than the t_hit sent, and rays with t_min[0] set are any-hit rays.
    """
    y = mix32(leaf_address ^ rotl(t_hit, 7) ^ rotl(t_min, 19) ^ 0x5BD1E995)
    hit = (y & 3) != 0
    distance = (t_hit - 1 - (((y >> 8) & 0xFFF) << 4)) & M32
    primitive = mix32(y ^ leaf_address)
    terminate = hit and bool(t_min & 1)
    return hit, distance, primitive, terminate


@dataclass
class Leaf:
    address: int
    t_hit: int
    t_min: int
    depth: int


@dataclass
class RayResult:
    dispatch: int
    leaves: list = field(default_factory=list)
    status: int = STATUS_MISS
    t_hit: int = 0
    primitive: int = 0
    depth: int = 0
    visits: int = 0
    visit_hash: int = 0
    max_depth: int = 0
    nodes: list = field(default_factory=list)


class TraversalError(Exception):
    pass


def child_address(word, c):
    return ((word & 0xFFFFFF00) + NODE_BYTES * c) & M32


def traverse(memory, root, ray, dispatch=0, box=box_test, triangle=triangle_test,
             max_visits=1000000):
    """Traverse one ray by the Traversal section of the interface document."""
    result = RayResult(dispatch=dispatch)
    t_min = (ray >> 192) & M32
    t_hit = (ray >> 224) & M32
    primitive = 0
    any_hit = False
    stack = []
    step = ("visit", root, 0)
    first = True

    while True:
        kind = step[0]

        if kind == "visit":
            address = step[1]
            if address not in memory:
                raise TraversalError(f"ray visits 0x{address:08x}, which holds no node")
            node = memory[address]
            result.visits += 1
            result.visit_hash = visit_hash(result.visit_hash, address)
            result.nodes.append(address)
            if result.visits > max_visits:
                raise TraversalError("visit limit exceeded")
            answers = box(node, with_t_hit(ray, t_hit), first)
            first = False
            word = node & M32
            hits = sorted((key, i) for i, (hit, key) in enumerate(answers) if hit)
            misses = [i for i, (hit, _) in enumerate(answers) if not hit]
            order = [i for _, i in hits] + misses
            if not hits:
                step = ("pop",)
                continue
            if len(hits) > 1:
                if len(stack) == MAX_STACK:
                    result.status = STATUS_OVERFLOW
                    break
                mask = 0
                for _, i in hits[1:]:
                    mask |= 1 << i
                stack.append([word, mask, order])
                result.max_depth = max(result.max_depth, len(stack))
            step = ("take", word, order[0])

        elif kind == "pop":
            if not stack:
                result.status = STATUS_HIT if any_hit else STATUS_MISS
                break
            top = stack[-1]
            c = next(i for i in top[2] if top[1] & (1 << i))
            top[1] &= ~(1 << c)
            if top[1] == 0:
                stack.pop()
            step = ("take", top[0], c)

        else:
            word, c = step[1], step[2]
            address = child_address(word, c)
            if not (word >> c) & 1:
                step = ("visit", address, 0)
                continue
            result.leaves.append(Leaf(address, t_hit, t_min, len(stack)))
            hit, distance, prim, terminate = triangle(address, t_hit, t_min)
            if hit:
                t_hit = distance
                primitive = prim
                any_hit = True
            if terminate:
                result.status = STATUS_TERMINATED
                break
            step = ("pop",)

    result.t_hit = t_hit
    result.primitive = primitive if any_hit else 0
    result.depth = len(stack)
    return result


def run(memory, root, rays, box=box_test, triangle=triangle_test, first_dispatch=0):
    """Results of a list of rays in dispatch order."""
    return [traverse(memory, root, ray, (first_dispatch + n) & 0xFFFF, box, triangle)
            for n, ray in enumerate(rays)]
