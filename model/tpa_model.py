from dataclasses import dataclass, field

BANKS = 8
ROWS = 128
WALKERS = 4
JOB_QUEUE_DEPTH = 2
THRESHOLD_LIMIT = 94
RESET_ENABLE = 0b1111
RESET_THRESHOLD = 0
RESET_LAST_WALKER = 3

KIND_PAIR = 0
KIND_HEADER = 1
KIND_CONFIG = 2
KIND_RESERVED = 3

TRIANGLE = 0
QUAD = 1

NORMAL = 0
LINE = 1
POINT = 2

STITCH = 0
INTERIOR = 1


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# beat and word formats

def point_record(u, v, index):
    return (u & 0xFFFFFF) | (v & 0xFFFFFF) << 24 | (index & 0xFFFF) << 48


def pair_beat(point_a, point_b, b_valid, ring, pair, tag):
    word = point_a | point_b << 64
    word |= int(b_valid) << 128
    word |= ring << 129
    word |= pair << 135
    word |= tag << 142
    return word | KIND_PAIR << 166


def config_beat(enable, threshold):
    return enable | threshold << 4 | KIND_CONFIG << 166


def reserved_beat(payload=0):
    return payload & ((1 << 166) - 1) | KIND_RESERVED << 166


def beat_kind(beat):
    return bits(beat, 166, 2)


def triangle_word(vertex0, vertex1, vertex2, tag):
    return vertex0 | vertex1 << 64 | vertex2 << 128 | tag << 192


@dataclass(frozen=True)
class Header:
    domain: int
    outer: tuple
    inside_u: int
    inside_v: int
    tag: int

    def __post_init__(self):
        edges = 3 if self.domain == TRIANGLE else 4
        if len(self.outer) != edges:
            raise ValueError(f"{len(self.outer)} outer edges for domain {self.domain}")
        if not all(1 <= e <= 64 for e in self.outer):
            raise ValueError(f"outer edges {self.outer} out of range")
        if not 1 <= self.inside_u <= 64 or not 0 <= self.tag <= 0xFFFF:
            raise ValueError("inside factor or tag out of range")
        if self.domain == TRIANGLE:
            if self.inside_v != 0:
                raise ValueError("triangle header with inside V")
            if self.inside_u == 1 and self.outer != (1, 1, 1):
                raise ValueError("triangle n = 1 needs all outer edges 1")
        else:
            if not 1 <= self.inside_v <= self.inside_u:
                raise ValueError(f"quad needs U >= V >= 1, got {self.inside_u} x {self.inside_v}")
            if self.inside_v == 1 and (self.outer[1] != 1 or self.outer[3] != 1):
                raise ValueError("quad with V = 1 needs outer edges 1 and 3 equal to 1")

    def encode(self):
        outer = tuple(self.outer) + (0,) * (4 - len(self.outer))
        word = 0
        for e, segments in enumerate(outer):
            word |= segments << (7 * e)
        word |= self.inside_u << 28
        word |= self.inside_v << 35
        word |= self.domain << 42
        word |= self.tag << 43
        return word | KIND_HEADER << 166

    @staticmethod
    def decode(beat):
        domain = bits(beat, 42, 1)
        edge_count = 3 if domain == TRIANGLE else 4
        outer = tuple(bits(beat, 7 * e, 7) for e in range(edge_count))
        return Header(domain, outer, bits(beat, 28, 7), bits(beat, 35, 7), bits(beat, 43, 16))


# ring geometry

@dataclass(frozen=True)
class Ring:
    index: int
    kind: int
    edges: tuple

    @property
    def segments(self):
        return sum(self.edges)

    @property
    def line_length(self):
        return self.edges[0]

    @property
    def points(self):
        if self.kind == NORMAL:
            return self.segments
        if self.kind == LINE:
            return self.line_length + 1
        return 1

    @property
    def pairs(self):
        return (self.points + 1) // 2

    @property
    def span(self):
        return (self.pairs - 1 + self.index % 8) // 8 + 1

    def corner(self, edge):
        return sum(self.edges[:edge])

    def bank(self, pair):
        return (pair + self.index) % BANKS

    def row_offset(self, pair):
        return (pair + self.index % 8) // 8


class Geometry:

    def __init__(self, header):
        self.header = header
        self.edge_count = 3 if header.domain == TRIANGLE else 4

        if header.domain == TRIANGLE:
            n = header.inside_u
            self.depth = n // 2
            self.rings = [Ring(0, NORMAL, tuple(header.outer))]
            for k in range(1, self.depth + 1):
                side = n - 2 * k
                if side == 0:
                    self.rings.append(Ring(k, POINT, (0, 0, 0)))
                else:
                    self.rings.append(Ring(k, NORMAL, (side,) * 3))
        else:
            u, v = header.inside_u, header.inside_v
            self.depth = v // 2
            self.rings = [Ring(0, NORMAL, tuple(header.outer))]
            for k in range(1, self.depth + 1):
                long_side = u - 2 * k
                short_side = v - 2 * k
                if short_side > 0:
                    self.rings.append(Ring(k, NORMAL, (long_side, short_side, long_side, short_side)))
                elif long_side > 0:
                    self.rings.append(Ring(k, LINE, (long_side, 0, long_side, 0)))
                else:
                    self.rings.append(Ring(k, POINT, (0, 0, 0, 0)))

        self.innermost = self.rings[self.depth]
        self.encloses_area = self.innermost.kind == NORMAL
        if self.encloses_area:
            edges = self.innermost.edges
            if self.edge_count == 3:
                self.interior = (1, 0)
            else:
                self.interior = (edges[0], edges[2])
        else:
            self.interior = None

        self.point_offset = []
        total = 0
        for ring in self.rings:
            self.point_offset.append(total)
            total += ring.points
        self.point_count = total

    @property
    def pair_count(self):
        return sum(ring.pairs for ring in self.rings)

    def reference_count(self, ring_index, pair):
        ring = self.rings[ring_index]
        count = 0
        if ring_index < self.depth:
            count += 1
        if ring_index >= 1:
            count += 2 if ring.kind == LINE else 1
        if ring_index == self.depth and self.encloses_area:
            a = self.interior[0]
            count += 1
            if a % 2 == 0 and pair == a // 2:
                count += 1
        return count

    def job_list(self):
        jobs = []
        for r in range(1, self.depth + 1):
            jobs.append((STITCH, r - 1, r))
        if self.encloses_area:
            jobs.append((INTERIOR, self.depth, None))
        return jobs

    def triangle_count(self):
        return sum(len(walk(self, job)[0]) for job in self.job_list())

    def dispatch_ring(self, job):
        kind, outer, inner = job
        return inner if kind == STITCH else outer


def patch_beats(header, point):
    geometry = Geometry(header)
    beats = [header.encode()]
    for ring in geometry.rings:
        for m in range(ring.pairs):
            index_a = geometry.point_offset[ring.index] + 2 * m
            point_a = point(header.tag, ring.index, 2 * m, index_a)
            b_valid = 2 * m + 1 < ring.points
            point_b = point(header.tag, ring.index, 2 * m + 1, index_a + 1) if b_valid else 0
            beats.append(pair_beat(point_a, point_b, b_valid, ring.index, m, header.tag))
    return beats


# rows of a job

@dataclass(frozen=True)
class Vertex:
    ring: int
    position: int
    reused: bool = False


def outer_row(ring, edge):
    start = ring.corner(edge)
    row = []
    for position in range(start, start + ring.edges[edge] + 1):
        if position == ring.segments:
            row.append(Vertex(ring.index, 0, True))
        else:
            row.append(Vertex(ring.index, position))
    return row


def inner_row(ring, edge):
    if ring.kind == NORMAL:
        return outer_row(ring, edge)
    if ring.kind == POINT:
        return [Vertex(ring.index, 0)]
    length = ring.line_length
    if edge == 0:
        return [Vertex(ring.index, p) for p in range(length + 1)]
    if edge == 1:
        return [Vertex(ring.index, length)]
    if edge == 2:
        return [Vertex(ring.index, p) for p in range(length, -1, -1)]
    return [Vertex(ring.index, 0)]


class Fetch:

    def __init__(self):
        self.reads = []
        self.current = {}

    def read(self, role, ring, pair):
        self.reads.append((ring, pair))
        self.current[role] = pair

    def enter(self, role, vertex):
        if vertex.reused:
            return
        pair = vertex.position // 2
        if self.current[role] != pair:
            self.read(role, vertex.ring, pair)


def stitch_rows(outer, inner, triangles, fetch):
    outer_segments = len(outer) - 1
    inner_segments = len(inner) - 1
    o = 0
    i = 0
    for _ in range(outer_segments + inner_segments):
        if (2 * o + 1) * inner_segments <= (2 * i + 1) * outer_segments:
            triangles.append((outer[o], outer[o + 1], inner[i]))
            o += 1
            fetch.enter("outer", outer[o])
        else:
            triangles.append((outer[o], inner[i + 1], inner[i]))
            i += 1
            fetch.enter("inner", inner[i])


def walk(geometry, job):
    kind, outer_index, inner_index = job
    triangles = []
    fetch = Fetch()

    # interior of the innermost ring
    if kind == INTERIOR:
        ring = geometry.rings[outer_index]
        a, b = geometry.interior
        closing = a + b + 2
        row_a = [Vertex(ring.index, p) for p in range(a + 1)]
        row_b = [Vertex(ring.index, p) for p in range(closing - 1, a, -1)]
        fetch.read("outer", ring.index, 0)
        fetch.read("inner", ring.index, (closing - 1) // 2)
        stitch_rows(row_a, row_b, triangles, fetch)
        return triangles, fetch.reads

    # stitch of two rings, edge by edge
    outer = geometry.rings[outer_index]
    inner = geometry.rings[inner_index]
    fetch.read("outer", outer.index, 0)
    fetch.read("inner", inner.index, 0)
    for edge in range(geometry.edge_count):
        if inner.kind == LINE and edge == 2:
            fetch.read("inner", inner.index, inner.line_length // 2)
        stitch_rows(outer_row(outer, edge), inner_row(inner, edge), triangles, fetch)
    return triangles, fetch.reads


# stream model

@dataclass
class Job:
    kind: int
    patch: int
    tag: int
    outer: int
    inner: int
    beat: int
    walker: int
    first_triangle: int
    triangles: list
    reads: list
    addresses: list

    @property
    def outer_bank(self):
        return self.addresses[0][0]

    @property
    def inner_bank(self):
        return self.addresses[1][0]

    def word(self):
        word = self.beat
        word |= self.walker << 16
        word |= self.outer_bank << 18
        word |= self.inner_bank << 21
        word |= self.first_triangle << 24
        word |= len(self.triangles) << 48
        return word


@dataclass
class Write:
    beat: int
    bank: int
    row: int
    count: int
    data: int


@dataclass
class PatchState:
    serial: int
    header: Header
    geometry: Geometry
    first_beat: int
    ring: int = 0
    pair: int = 0
    bases: dict = field(default_factory=dict)
    records: dict = field(default_factory=dict)

    @property
    def complete(self):
        return self.ring > self.geometry.depth


@dataclass
class Result:
    beats: int = 0
    jobs: list = field(default_factory=list)
    streams: list = field(default_factory=lambda: [[] for _ in range(WALKERS)])
    writes: list = field(default_factory=list)
    patches: list = field(default_factory=list)
    settings: list = field(default_factory=list)

    @property
    def triangle_count(self):
        return sum(len(stream) for stream in self.streams)


class Distributor:

    def __init__(self):
        self.enable = RESET_ENABLE
        self.threshold = RESET_THRESHOLD
        self.pending = None
        self.last_walker = RESET_LAST_WALKER
        self.write_pointer = 0
        self.patch = None
        self.result = Result()

    def next_walker(self):
        for step in range(1, WALKERS + 1):
            walker = (self.last_walker + step) % WALKERS
            if self.enable >> walker & 1:
                self.last_walker = walker
                return walker
        raise AssertionError("no walker enabled")

    def configure(self, beat):
        enable = bits(beat, 0, 4)
        if enable == 0:
            return
        self.pending = (enable, min(bits(beat, 4, 7), THRESHOLD_LIMIT))

    def start_patch(self, index, beat):
        if self.patch is not None and not self.patch.complete:
            raise ValueError(f"beat {index}: header before the end of patch {self.patch.serial}")
        if self.pending is not None:
            self.enable, self.threshold = self.pending
            self.pending = None
        header = Header.decode(beat)
        serial = len(self.result.patches)
        self.patch = PatchState(serial, header, Geometry(header), index)
        self.result.patches.append(self.patch)
        self.result.settings.append((self.enable, self.threshold))

    def accept_pair(self, index, beat):
        patch = self.patch
        if patch is None or patch.complete:
            raise ValueError(f"beat {index}: point pair outside a patch")
        ring_index = bits(beat, 129, 6)
        pair = bits(beat, 135, 7)
        if (ring_index, pair) != (patch.ring, patch.pair) or bits(beat, 142, 16) != patch.header.tag:
            raise ValueError(f"beat {index}: pair ({ring_index}, {pair}) out of order")
        ring = patch.geometry.rings[ring_index]
        b_valid = bits(beat, 128, 1)
        if b_valid != (2 * pair + 1 < ring.points):
            raise ValueError(f"beat {index}: B valid is {b_valid} on ring {ring_index} pair {pair}")

        # allocation at the first beat of a ring
        if pair == 0:
            patch.bases[ring_index] = self.write_pointer
            self.write_pointer = (self.write_pointer + ring.span) % 256
            patch.records[ring_index] = []
        records = patch.records[ring_index]
        records.append(bits(beat, 0, 64))
        if b_valid:
            records.append(bits(beat, 64, 64))

        # row write
        bank, row = self.address(patch, ring_index, pair)
        count = patch.geometry.reference_count(ring_index, pair)
        self.result.writes.append(Write(index, bank, row, count, bits(beat, 0, 128)))

        # ring end dispatches its jobs
        if pair == ring.pairs - 1:
            for job in patch.geometry.job_list():
                if patch.geometry.dispatch_ring(job) == ring_index:
                    self.dispatch(index, patch, job)
            patch.ring += 1
            patch.pair = 0
        else:
            patch.pair += 1

    def address(self, patch, ring_index, pair):
        ring = patch.geometry.rings[ring_index]
        row = (patch.bases[ring_index] + ring.row_offset(pair)) % 256
        return ring.bank(pair), row

    def dispatch(self, index, patch, job):
        kind, outer, inner = job
        walker = self.next_walker()
        vertices, reads = walk(patch.geometry, job)
        stream = self.result.streams[walker]
        triangles = []
        for triangle in vertices:
            records = [patch.records[v.ring][v.position] for v in triangle]
            triangles.append(triangle_word(*records, patch.header.tag))
        addresses = [self.address(patch, ring, pair) for ring, pair in reads]
        self.result.jobs.append(Job(kind, patch.serial, patch.header.tag, outer, inner, index, walker,
                                    len(stream), triangles, reads, addresses))
        stream.extend(triangles)

    def run(self, beats):
        for index, beat in enumerate(beats):
            kind = beat_kind(beat)
            if kind == KIND_HEADER:
                self.start_patch(index, beat)
            elif kind == KIND_PAIR:
                self.accept_pair(index, beat)
            elif kind == KIND_CONFIG:
                self.configure(beat)
        if self.patch is not None and not self.patch.complete:
            raise ValueError(f"stream ends inside patch {self.patch.serial}")
        self.result.beats = len(beats)
        return self.result


def run_stream(beats):
    return Distributor().run(beats)


# throughput estimate

# storage and bank conflicts are left out, so the estimate is a bound on throughput
def estimate_cycles(result, start_latency=10):
    jobs_by_beat = {}
    for job in result.jobs:
        jobs_by_beat.setdefault(job.beat, []).append(job)
    walker_jobs = [[] for _ in range(WALKERS)]
    walker_free = [0] * WALKERS
    cycle = -1
    for index in range(result.beats):
        cycle += 1
        for job in jobs_by_beat.get(index, []):
            waiting = walker_jobs[job.walker]
            while len([end for end in waiting if end > cycle]) >= JOB_QUEUE_DEPTH:
                cycle = min(end for end in waiting if end > cycle)
            start = max(cycle + start_latency, walker_free[job.walker])
            walker_free[job.walker] = start + len(job.triangles)
            waiting.append(walker_free[job.walker])
    return max([cycle + 1] + walker_free)
