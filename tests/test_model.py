import random
import sys
from collections import Counter
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import tpa_model as model
import vectors
from tpa_model import INTERIOR, LINE, POINT, QUAD, STITCH, TRIANGLE


def header(domain, outer, inside_u, inside_v=0, tag=0x1234):
    return model.Header(domain, tuple(outer), inside_u, inside_v, tag)


def stream_of(*patches, tag_base=0x100):
    builder = vectors.StreamBuilder(tag_base)
    for fields in patches:
        builder.patch(*fields)
    return builder.beats


def patch_triangles(fields):
    return model.Geometry(header(*fields)).triangle_count()


def point_index(record):
    return record >> 48 & 0xFFFF


def vertex_indices(word):
    return [point_index(word >> (64 * k) & (2 ** 64 - 1)) for k in range(3)]


def random_fields(count, seed, largest=64):
    rng = random.Random(seed)
    return [vectors.random_header(rng, largest) for _ in range(count)]


SPECIAL_FIELDS = [
    (QUAD, (64, 2, 64, 2), 64, 2),
    (QUAD, (64, 3, 64, 3), 64, 3),
    (QUAD, (2, 1, 2, 1), 2, 1),
    (QUAD, (1, 1, 1, 1), 1, 1),
    (QUAD, (64, 1, 64, 1), 64, 1),
    (QUAD, (4, 2, 4, 2), 4, 2),
    (QUAD, (3, 2, 3, 2), 3, 2),
    (QUAD, (2, 2, 2, 2), 2, 2),
    (QUAD, (3, 3, 3, 3), 3, 3),
    (QUAD, (64, 64, 64, 64), 64, 64),
    (QUAD, (1, 64, 1, 64), 64, 63),
    (TRIANGLE, (1, 1, 1), 1, 0),
    (TRIANGLE, (2, 2, 2), 2, 0),
    (TRIANGLE, (3, 3, 3), 3, 0),
    (TRIANGLE, (1, 64, 7), 64, 0),
    (TRIANGLE, (64, 64, 64), 63, 0),
]


# header and geometry

def test_header_round_trip():
    for fields in SPECIAL_FIELDS + random_fields(200, 1):
        original = header(*fields, tag=0xBEEF)
        assert model.Header.decode(original.encode()) == original
        assert model.beat_kind(original.encode()) == model.KIND_HEADER


@pytest.mark.parametrize("fields", [
    (TRIANGLE, (1, 2, 1), 1, 0),
    (QUAD, (4, 2, 4, 2), 2, 4),
    (QUAD, (4, 2, 4, 1), 4, 1),
    (QUAD, (65, 2, 4, 2), 4, 2),
])
def test_header_outside_contract(fields):
    with pytest.raises(ValueError):
        header(*fields)


def test_ring_kinds():
    geometry = model.Geometry(header(QUAD, (64, 2, 64, 2), 64, 2))
    assert geometry.depth == 1
    assert geometry.rings[1].kind == LINE and geometry.rings[1].points == 63
    assert not geometry.encloses_area

    geometry = model.Geometry(header(QUAD, (64, 3, 64, 3), 64, 3))
    assert geometry.rings[1].edges == (62, 1, 62, 1)
    assert geometry.interior == (62, 62)

    geometry = model.Geometry(header(QUAD, (5, 1, 3, 1), 5, 1))
    assert geometry.depth == 0 and geometry.interior == (5, 3)

    geometry = model.Geometry(header(TRIANGLE, (4, 4, 4), 4))
    assert [ring.kind for ring in geometry.rings] == [model.NORMAL, model.NORMAL, POINT]
    assert [ring.pairs for ring in geometry.rings] == [6, 3, 1]

    geometry = model.Geometry(header(TRIANGLE, (1, 1, 1), 1))
    assert geometry.depth == 0 and geometry.interior == (1, 0)


def test_point_indices_unique():
    for fields in SPECIAL_FIELDS:
        beats = model.patch_beats(header(*fields), vectors.lattice_point)
        indices = []
        for beat in beats[1:]:
            indices.append(point_index(beat & (2 ** 64 - 1)))
            if beat >> 128 & 1:
                indices.append(point_index(beat >> 64 & (2 ** 64 - 1)))
        assert len(indices) == len(set(indices)) == model.Geometry(header(*fields)).point_count


# triangle counts

def test_quad_area_rule():
    for u in range(1, 65):
        for v in range(1, u + 1):
            if u > 24 and (u + v) % 7:
                continue
            outer = (u, v, u, v) if v > 1 else (u, 1, u, 1)
            assert patch_triangles((QUAD, outer, u, v)) == 2 * u * v


def test_uniform_triangle_count():
    # rings shrink by two segments per edge, so n = 2 gives six triangles around a centre point
    for n in range(1, 65):
        assert patch_triangles((TRIANGLE, (n, n, n), n, 0)) == 3 * n * n // 2


def test_euler_count_with_varied_edges():
    for fields in SPECIAL_FIELDS + random_fields(300, 2):
        geometry = model.Geometry(header(*fields))
        boundary = geometry.rings[0].points
        inside = geometry.point_count - boundary
        assert patch_triangles(fields) == 2 * inside + boundary - 2


def test_job_triangle_count_is_row_segments():
    for fields in SPECIAL_FIELDS + random_fields(100, 3):
        geometry = model.Geometry(header(*fields))
        for job in geometry.job_list():
            kind, outer, inner = job
            if kind == INTERIOR:
                expected = sum(geometry.interior)
            else:
                inner_segments = sum(len(model.inner_row(geometry.rings[inner], e)) - 1
                                     for e in range(geometry.edge_count))
                expected = geometry.rings[outer].segments + inner_segments
            assert len(model.walk(geometry, job)[0]) == expected


# triangulation on a plane layout

def ring_coordinates(geometry, ring, position):
    if geometry.edge_count == 4:
        u = geometry.header.inside_u
        v = geometry.header.inside_v
        k = ring.index
        left, right = (0.0, 1.0) if k == 0 else (k / u, 1 - k / u)
        bottom, top = (0.0, 1.0) if k == 0 else (k / v, 1 - k / v)
        corners = [(left, bottom), (right, bottom), (right, top), (left, top)]
        if ring.kind == POINT:
            return (0.5, 0.5)
        if ring.kind == LINE:
            return (left + position / u, 0.5)
    else:
        n = geometry.header.inside_u
        scale = (n - 2 * ring.index) / n
        centre = (0.5, 3 ** 0.5 / 6)
        outline = [(0.0, 0.0), (1.0, 0.0), (0.5, 3 ** 0.5 / 2)]
        corners = [(centre[0] + (x - centre[0]) * scale, centre[1] + (y - centre[1]) * scale) for x, y in outline]
        if ring.kind == POINT:
            return centre

    edge = 0
    while position >= ring.corner(edge + 1) and edge < geometry.edge_count - 1:
        edge += 1
    start = corners[edge]
    end = corners[(edge + 1) % geometry.edge_count]
    t = (position - ring.corner(edge)) / ring.edges[edge]
    return (start[0] + (end[0] - start[0]) * t, start[1] + (end[1] - start[1]) * t)


def test_stitch_gives_valid_triangulation():
    for fields in SPECIAL_FIELDS + random_fields(120, 9, 40):
        geometry = model.Geometry(header(*fields))
        domain_area = 1.0 if geometry.edge_count == 4 else 3 ** 0.5 / 4
        total_area = 0.0
        directed = Counter()
        for job in geometry.job_list():
            for triangle in model.walk(geometry, job)[0]:
                keys = [(v.ring, v.position) for v in triangle]
                points = [ring_coordinates(geometry, geometry.rings[ring], position) for ring, position in keys]
                (x0, y0), (x1, y1), (x2, y2) = points
                area = ((x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)) / 2
                assert area > 1e-9, (fields, keys)
                total_area += area
                for k in range(3):
                    directed[(keys[k], keys[(k + 1) % 3])] += 1
        assert abs(total_area - domain_area) < 1e-9, fields

        outline = geometry.rings[0].points
        boundary = {((0, p), (0, (p + 1) % outline)) for p in range(outline)}
        assert max(directed.values()) == 1
        unmatched = {edge for edge in directed if (edge[1], edge[0]) not in directed}
        assert unmatched == boundary, fields


# triangles in the streams

def test_triangles_non_degenerate():
    beats = stream_of(*SPECIAL_FIELDS, *random_fields(150, 4, 24))
    result = model.run_stream(beats)
    assert result.triangle_count > 0
    for stream in result.streams:
        for word in stream:
            assert len(set(vertex_indices(word))) == 3


def test_triangles_carry_patch_tag():
    beats = stream_of(*random_fields(40, 5, 16))
    result = model.run_stream(beats)
    for job in result.jobs:
        for word in job.triangles:
            assert word >> 192 == job.tag


def test_review_vertex_order():
    geometry = model.Geometry(header(QUAD, (4, 2, 4, 2), 4, 2))
    triangles, _ = model.walk(geometry, (STITCH, 0, 1))
    positions = [tuple((v.ring, v.position) for v in t) for t in triangles]
    assert positions[:6] == [
        ((0, 0), (0, 1), (1, 0)),
        ((0, 1), (1, 1), (1, 0)),
        ((0, 1), (0, 2), (1, 1)),
        ((0, 2), (0, 3), (1, 1)),
        ((0, 3), (1, 2), (1, 1)),
        ((0, 3), (0, 4), (1, 2)),
    ]
    assert positions[-1] == ((0, 11), (0, 0), (1, 0))
    assert len(positions) == 16


# reads and reference counts

def read_totals(result):
    totals = Counter()
    for job in result.jobs:
        for ring, pair in job.reads:
            totals[(job.patch, ring, pair)] += 1
    return totals


def test_reads_equal_reference_counts():
    beats = stream_of(*SPECIAL_FIELDS, *random_fields(300, 6, 32))
    result = model.run_stream(beats)
    totals = read_totals(result)
    for patch in result.patches:
        geometry = patch.geometry
        for ring in geometry.rings:
            for pair in range(ring.pairs):
                count = geometry.reference_count(ring.index, pair)
                assert 1 <= count <= 3
                assert totals[(patch.serial, ring.index, pair)] == count


def test_written_counts_match_formula():
    beats = stream_of(*SPECIAL_FIELDS)
    result = model.run_stream(beats)
    totals = read_totals(result)
    pairs = [(patch.serial, ring.index, pair) for patch in result.patches
             for ring in patch.geometry.rings for pair in range(ring.pairs)]
    assert [write.count for write in result.writes] == [totals[key] for key in pairs]


def test_review_reads_quad_two_segments():
    geometry = model.Geometry(header(QUAD, (2, 2, 2, 2), 2, 2))
    assert geometry.job_list() == [(STITCH, 0, 1)]
    triangles, reads = model.walk(geometry, (STITCH, 0, 1))
    assert reads == [(0, 0), (1, 0), (0, 1), (0, 2), (0, 3)]
    assert len(triangles) == 8
    assert [geometry.reference_count(0, m) for m in range(4)] == [1, 1, 1, 1]
    assert geometry.reference_count(1, 0) == 1


def test_review_reads_quad_four_by_two():
    geometry = model.Geometry(header(QUAD, (4, 2, 4, 2), 4, 2))
    assert geometry.job_list() == [(STITCH, 0, 1)]
    triangles, reads = model.walk(geometry, (STITCH, 0, 1))
    assert reads == [(0, 0), (1, 0), (0, 1), (1, 1), (0, 2), (0, 3), (1, 1), (1, 0), (0, 4), (0, 5)]
    assert len(triangles) == 16
    assert [geometry.reference_count(0, m) for m in range(6)] == [1] * 6
    assert [geometry.reference_count(1, m) for m in range(2)] == [2, 2]


def test_interior_strip_even_pair_read_twice():
    geometry = model.Geometry(header(QUAD, (2, 1, 2, 1), 2, 1))
    triangles, reads = model.walk(geometry, (INTERIOR, 0, None))
    assert reads == [(0, 0), (0, 2), (0, 1), (0, 1)]
    assert len(triangles) == 4
    assert [geometry.reference_count(0, m) for m in range(3)] == [1, 2, 1]


def test_line_second_pass_rereads_end_pair_first():
    geometry = model.Geometry(header(QUAD, (9, 2, 9, 2), 9, 2))
    _, reads = model.walk(geometry, (STITCH, 0, 1))
    line = [pair for ring, pair in reads if ring == 1]
    assert line == [0, 1, 2, 3, 3, 2, 1, 0]


def test_closing_position_never_read():
    for fields in SPECIAL_FIELDS:
        geometry = model.Geometry(header(*fields))
        for job in geometry.job_list():
            _, reads = model.walk(geometry, job)
            if job[0] == STITCH:
                outer_reads = [pair for ring, pair in reads if ring == job[1]]
                assert outer_reads == list(range(geometry.rings[job[1]].pairs))


# allocation and addresses

def test_allocator_and_addresses():
    beats = stream_of(*random_fields(80, 7, 64))
    result = model.run_stream(beats)
    pointer = 0
    for patch in result.patches:
        for ring in patch.geometry.rings:
            assert patch.bases[ring.index] == pointer
            pointer = (pointer + ring.span) % 256
            rows = set()
            for pair in range(ring.pairs):
                assert ring.row_offset(pair) < ring.span
                rows.add((ring.bank(pair), ring.row_offset(pair)))
            assert len(rows) == ring.pairs
    for write in result.writes:
        assert 0 <= write.row < 256 and 0 <= write.bank < model.BANKS


def test_first_read_banks():
    beats = stream_of(*SPECIAL_FIELDS)
    result = model.run_stream(beats)
    for job in result.jobs:
        geometry = result.patches[job.patch].geometry
        if job.kind == STITCH:
            assert (job.outer_bank, job.inner_bank) == (job.outer % 8, job.inner % 8)
        else:
            last = (sum(geometry.interior) + 1) // 2
            assert (job.outer_bank, job.inner_bank) == (job.outer % 8, (last + job.outer) % 8)


# job assignment and configuration

def walkers_of(result):
    return [job.walker for job in result.jobs]


def test_round_robin_from_reset():
    beats = stream_of(*random_fields(30, 8, 12))
    result = model.run_stream(beats)
    assert walkers_of(result) == [k % 4 for k in range(len(result.jobs))]
    for walker, stream in enumerate(result.streams):
        position = 0
        for job in result.jobs:
            if job.walker == walker:
                assert job.first_triangle == position
                assert stream[position:position + len(job.triangles)] == job.triangles
                position += len(job.triangles)
        assert position == len(stream)


def test_interior_dispatched_after_last_stitch_on_same_beat():
    result = model.run_stream(stream_of((TRIANGLE, (3, 3, 3), 3, 0)))
    assert [(job.kind, job.beat) for job in result.jobs] == [(STITCH, 7), (INTERIOR, 7)]


def test_config_takes_effect_at_next_header():
    builder = vectors.StreamBuilder(0x200)
    builder.patch(QUAD, (8, 8, 8, 8), 8, 8, inserts={3: [model.config_beat(0b0001, 40)]})
    builder.patch(QUAD, (8, 8, 8, 8), 8, 8)
    result = model.run_stream(builder.beats)
    first = [job.walker for job in result.jobs if job.patch == 0]
    second = [job.walker for job in result.jobs if job.patch == 1]
    assert first == [0, 1, 2, 3]
    assert second == [0, 0, 0, 0]
    assert result.settings == [(0b1111, 0), (0b0001, 40)]


def test_config_enable_zero_ignored_and_threshold_clamped():
    builder = vectors.StreamBuilder(0x300)
    builder.config(0b1010, 127)
    builder.patch(QUAD, (4, 4, 4, 4), 4, 4)
    builder.config(0b0000, 5)
    builder.patch(QUAD, (4, 4, 4, 4), 4, 4)
    builder.config(0b0110, 20)
    builder.config(0b1001, 94)
    builder.patch(QUAD, (6, 6, 6, 6), 6, 6)
    result = model.run_stream(builder.beats)
    assert result.settings == [(0b1010, 94), (0b1010, 94), (0b1001, 94)]
    assert walkers_of(result) == [1, 3, 1, 3, 0, 3, 0]


def test_reserved_beats_dropped():
    plain = stream_of((QUAD, (4, 4, 4, 4), 4, 4))
    builder = vectors.StreamBuilder(0x100)
    builder.reserved(0x123)
    builder.patch(QUAD, (4, 4, 4, 4), 4, 4, inserts={2: [model.reserved_beat(2 ** 100)]})
    assert model.run_stream(plain).streams == model.run_stream(builder.beats).streams


def test_stream_contract_violation_detected():
    beats = stream_of((QUAD, (4, 4, 4, 4), 4, 4))
    with pytest.raises(ValueError):
        model.run_stream(beats[:-1] + beats[:1])
    with pytest.raises(ValueError):
        model.run_stream(beats[:1] + beats[2:])


# generated vectors

def test_vectors_deterministic():
    first = vectors.case_files("degenerate", *vectors.build("degenerate"))
    second = vectors.case_files("degenerate", *vectors.build("degenerate"))
    assert first == second


def test_committed_vectors_current():
    for name in vectors.CASES:
        beats, result = vectors.build(name)
        vectors.check_limits(name, beats, result)
        for file, text in vectors.case_files(name, beats, result).items():
            path = vectors.CASE_DIR / file
            assert path.is_file(), f"{path} missing, run model/vectors.py"
            assert path.read_text() == text, f"{path} is stale, run model/vectors.py"


def test_meta_and_jobs_consistent():
    beats, result = vectors.build("config")
    files = vectors.case_files("config", beats, result)
    meta = [int(line, 16) for line in files["config.meta.hex"].splitlines()[1:]]
    assert meta == [len(beats)] + [len(stream) for stream in result.streams]
    jobs = [int(line, 16) for line in files["config.jobs.hex"].splitlines()[1:]]
    assert sum(word >> 48 for word in jobs) == result.triangle_count
    assert all(len(line) == 42 for line in files["config.beats.hex"].splitlines()[1:])
    assert all(len(line) == 52 for line in files["config.tri0.hex"].splitlines()[1:])
    assert all(text.startswith(vectors.GENERATED + "\n") for text in files.values())
