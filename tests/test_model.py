"""Reference model tests"""

import json
import pathlib
import random
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ibcref_model as model  # noqa: E402

CASES = json.loads((ROOT / "tests" / "cases" / "model_counterexamples.json").read_text())


def make_picture(width, height, rng, spread):
    """Picture whose every 4x4 block of every plane spans exactly spread values."""
    def plane(w, h):
        rows = [[0] * w for _ in range(h)]
        for by in range(0, h, 4):
            for bx in range(0, w, 4):
                base = rng.randrange(257 - spread)
                for i in range(16):
                    offset = rng.randrange(spread)
                    if i == 0:
                        offset = 0
                    if i == 5:
                        offset = spread - 1
                    rows[by + i // 4][bx + i % 4] = base + offset
        return rows
    return model.Picture(plane(width, height), plane(width // 2, height // 2),
                         plane(width // 2, height // 2))


def subblocks_of_widths(widths, rng):
    blocks = []
    for width in widths:
        spread = 1 << width
        base = rng.randrange(257 - spread)
        samples = [base + rng.randrange(spread) for _ in range(16)]
        samples[0] = base
        samples[1] = base + spread - 1
        blocks.append(samples)
    return blocks


def send_ctu(store, picture, cx, cy, edge, spacing=2):
    for ty in range(8 * cy, 8 * cy + 8):
        for tx in range(8 * cx, 8 * cx + 8):
            store.tile(edge, tx, ty, model.tile_subblocks(picture, tx, ty))
            edge += spacing
    return edge


def loaded_store(picture, number=0, decoders=2):
    store = model.ReferenceStore(decoders)
    end = store.load_picture(0, picture, number)
    return store, end


class TileFormat(unittest.TestCase):

    def test_round_trip_every_width(self):
        rng = random.Random(1)
        for width in model.WIDTHS:
            print(f"round trip at width {width}", flush=True)
            for _ in range(200):
                blocks = subblocks_of_widths([width] * 6, rng)
                lines = model.pack_tile(blocks)
                self.assertEqual([model.compress_subblock(b)[1] for b in blocks], [width] * 6)
                self.assertEqual(model.unpack_tile(lines), blocks)
                self.assertEqual(len(lines), model.line_count(blocks))
                self.assertTrue(all(0 <= line < 1 << 128 for line in lines))

    def test_round_trip_mixed_widths(self):
        rng = random.Random(2)
        print("round trip of mixed widths", flush=True)
        for _ in range(1000):
            widths = [rng.choice(model.WIDTHS) for _ in range(6)]
            blocks = subblocks_of_widths(widths, rng)
            lines = model.pack_tile(blocks)
            self.assertEqual(model.unpack_tile(lines), blocks)
            expected = -(-(80 + 16 * sum(widths)) // 128)
            self.assertEqual(len(lines), expected)

    def test_line_count_extremes(self):
        rng = random.Random(3)
        flat = subblocks_of_widths([0] * 6, rng)
        full = subblocks_of_widths([8] * 6, rng)
        self.assertEqual(len(model.pack_tile(flat)), 1)
        self.assertEqual(len(model.pack_tile(full)), 7)
        self.assertEqual(len(model.pack_tile(subblocks_of_widths([1] * 6, rng))), 2)

    def test_header_layout(self):
        blocks = [[7 + s] * 15 + [7 + s + 1] for s in range(6)]
        bits = model.pack_tile(blocks)[0]
        for s in range(6):
            self.assertEqual((bits >> (11 * s)) & 0xFF, 7 + s)
            self.assertEqual((bits >> (11 * s + 8)) & 0x7, 1)
        self.assertEqual((bits >> 66) & 0x3FFF, 0)
        self.assertEqual((bits >> 80) & 0xFFFF, 0x8000)

    def test_short_line_list_is_rejected(self):
        lines = model.pack_tile(subblocks_of_widths([8] * 6, random.Random(4)))
        with self.assertRaises(ValueError):
            model.unpack_tile(lines[:6])


class Crop(unittest.TestCase):

    def test_every_alignment_against_a_slice(self):
        rng = random.Random(5)
        picture = make_picture(128, 128, rng, 16)
        store, end = loaded_store(picture)
        requests = []
        for dy in range(8):
            for dx in range(8):
                x = 8 * rng.randrange(15) + dx
                y = 8 * rng.randrange(15) + dy
                requests.append(model.Request(x, y, 0, end + 10))
        print(f"crop at {len(requests)} alignments", flush=True)
        for result in store.run(requests):
            request = result.request
            self.assertFalse(result.error, request)
            self.assertEqual(result.data, model.slice_reference(picture, request.x, request.y),
                             f"crop at ({request.x}, {request.y})")

    def test_fifth_chroma_column(self):
        self.assertEqual(model.chroma_positions(16), [8, 9, 10, 11, 11])
        self.assertEqual(model.chroma_positions(17), [8, 9, 10, 11, 12])
        self.assertEqual(model.chroma_positions(23), [11, 12, 13, 14, 15])

    def test_tiles_of_a_fetch(self):
        self.assertEqual(model.fetch_tiles(8, 16), [(1, 2)])
        self.assertEqual(model.fetch_tiles(9, 16), [(1, 2), (2, 2)])
        self.assertEqual(model.fetch_tiles(8, 17), [(1, 2), (1, 3)])
        self.assertEqual(len({model.bank_of(*t) for t in model.fetch_tiles(9, 17)}), 4)


class Timing(unittest.TestCase):

    def interval(self, spread, decoders):
        rng = random.Random(6)
        picture = make_picture(128, 128, rng, spread)
        store, end = loaded_store(picture, decoders=decoders)
        requests = [model.Request(8 * rng.randrange(15) + 1 + rng.randrange(7),
                                  8 * rng.randrange(15) + 1 + rng.randrange(7), 0, end + 10)
                    for _ in range(40)]
        results = store.run(requests)
        accepts = [r.accept for r in results]
        for result in results:
            self.assertEqual(result.ready - result.accept, model.fetch_latency(decoders))
            self.assertEqual(result.data, model.slice_reference(picture, result.request.x,
                                                                result.request.y))
        self.assertEqual(accepts[0], end + 13)
        return (accepts[-1] - accepts[0]) / (len(accepts) - 1)

    def test_interval_compressible(self):
        value = self.interval(4, 2)
        print(f"interval compressible {value}", flush=True)
        self.assertEqual(value, 3)

    def test_interval_incompressible(self):
        value = self.interval(256, 2)
        print(f"interval incompressible {value}", flush=True)
        self.assertEqual(value, 7)

    def test_interval_other_decoder_counts(self):
        self.assertEqual(self.interval(4, 1), 6)
        self.assertEqual(self.interval(4, 3), 3)
        self.assertEqual(self.interval(256, 3), 7)

    def test_latency(self):
        self.assertEqual([model.fetch_latency(d) for d in (1, 2, 3)], [18, 15, 14])


class Outcomes(unittest.TestCase):

    def setUp(self):
        rng = random.Random(7)
        self.picture = make_picture(128, 128, rng, 8)
        self.store, self.end = loaded_store(self.picture)

    def outcome(self, x, y, number, store=None):
        store = store or self.store
        result = store.run([model.Request(x, y, number, self.end + 10)], limit=50)[0]
        return "error" if result.error else "data"

    def test_errors_of_the_table(self):
        self.assertEqual(self.outcome(9, 9, 0), "data")
        self.assertEqual(self.outcome(124, 9, 0), "error")
        self.assertEqual(self.outcome(9, 9, 3), "error")
        self.assertEqual(self.outcome(9, 9, 2), "error")

    def test_next_picture_waits(self):
        with self.assertRaises(RuntimeError):
            self.outcome(9, 9, 1)

    def test_no_picture_open(self):
        store = model.ReferenceStore()
        self.assertEqual(self.outcome(0, 0, 0, store), "error")


class Counterexamples(unittest.TestCase):
    """One case for each counterexample of the protocol models."""

    def setUp(self):
        self.rng = random.Random(8)
        self.picture = make_picture(128, 128, self.rng, 8)

    def test_accept_edge_clear(self):
        case = CASES["accept_edge_clear"]
        for offset, expected in case["clear_offsets"].items():
            store, end = loaded_store(self.picture)
            appear = end + case["appear"]
            store.picture_start(appear + int(offset), 2, 2, 1)
            result = store.run([model.Request(9, 9, 0, appear)])[0]
            print(f"clear at appear + {offset}: accept {result.accept - appear}, "
                  f"{'error' if result.error else 'data'}", flush=True)
            self.assertEqual(result.accept, appear + case["accept_offset"])
            self.assertEqual(result.error, expected == "error")
            if expected == "data":
                self.assertEqual(result.data, model.slice_reference(self.picture, 9, 9))

    def test_newest_after_clear(self):
        case = CASES["newest_after_clear"]
        second = make_picture(128, 128, self.rng, 8)
        for offset in case["appear_offsets"]:
            store, end = loaded_store(self.picture)
            open_edge = end + case["open_edge"]
            tile_edge = end + case["tile_edge"]
            store.picture_start(end + 10, 2, 2, 1)
            store.tile(open_edge, 1, 0, model.tile_subblocks(second, 1, 0))
            store.tile(tile_edge, 0, 0, model.tile_subblocks(second, 0, 0))
            result = store.run([model.Request(0, 0, 1, open_edge + offset)])[0]
            print(f"fetch of the opening CTU at open + {offset}: accept {result.accept - tile_edge}"
                  " after its tile", flush=True)
            self.assertFalse(result.error)
            self.assertEqual(result.accept, tile_edge + 1 + case["accept_after_publish"])
            self.assertEqual(result.data, model.slice_reference(second, 0, 0))

    def test_dropped_mark_of_previous_picture(self):
        case = CASES["dropped_mark_of_previous_picture"]
        second = make_picture(128, 128, self.rng, 8)
        store = model.ReferenceStore()
        store.picture_start(0, 2, 2, 0)
        store.dropped_tile(2, 0, 0)
        store.picture_start(10, 2, 2, 1)
        store.tile(case["tile_edge"], 0, 0, model.tile_subblocks(second, 0, 0))
        result = store.run([model.Request(0, 0, 1, case["appear"])])[0]
        print(f"fetch of CTU 0 after the old mark: accept {result.accept}", flush=True)
        self.assertFalse(result.error)
        self.assertEqual(result.accept, case["tile_edge"] + 4)
        self.assertEqual(result.data, model.slice_reference(second, 0, 0))

    def test_reservation_by_line_count(self):
        case = CASES["reservation_by_line_count"]
        store = model.ReferenceStore()
        store.picture_start(0, 1, 1, 0)
        flat = subblocks_of_widths([0] * 6, self.rng)
        long = subblocks_of_widths(case["long_widths"], self.rng)
        self.assertEqual(len(model.pack_tile(long)), case["long_lines"])
        store.tile(2, 0, 0, flat)
        store.tile(4, 2, 0, long)
        results = store.run([model.Request(0, 0, 0, 10), model.Request(16, 0, 0, 10),
                             model.Request(0, 0, 0, 10)])
        first, second, third = (r.accept for r in results)
        print(f"accepts {first}, {second}, {third}", flush=True)
        self.assertEqual(second - first, case["long_lines"])
        self.assertEqual(third - second, 3)
        edges = [edge for r in results for edge, _ in r.reads[0]]
        self.assertEqual(len(edges), len(set(edges)))

    def test_write_before_publish(self):
        case = CASES["write_before_publish"]
        store = model.ReferenceStore()
        store.picture_start(0, 1, 1, 0)
        store.tile(2, 1, 0, model.tile_subblocks(self.picture, 1, 0))
        store.tile(case["tile_edge"], 0, 0, model.tile_subblocks(self.picture, 0, 0),
                   publish=case["publish_edge"])
        result = store.run([model.Request(0, 0, 0, case["appear"])])[0]
        print(f"index write at {case['publish_edge']}, accept {result.accept}", flush=True)
        self.assertEqual(result.accept, case["publish_edge"] + 3)
        self.assertEqual(result.data, model.slice_reference(self.picture, 0, 0))

    def test_fence_ring_reuse(self):
        case = CASES["fence_ring_reuse"]
        picture = make_picture(64 * case["ctus"], 64, self.rng, 256)
        store = model.ReferenceStore()
        store.picture_start(0, case["ctus"], 1, 0)
        edge = 2
        for cx in range(case["ctus"] - 1):
            edge = send_ctu(store, picture, cx, 0, edge)
        appear = case["appear"]
        clear = appear + 4
        send_ctu(store, picture, case["ctus"] - 1, 0, clear, spacing=0)
        old = store.run([model.Request(0, 0, 0, appear)])[0]
        late = store.run([model.Request(0, 0, 0, appear)])[0]
        print(f"eviction at {clear}: accepts {old.accept} and {late.accept}", flush=True)
        self.assertIn((clear, "evict", 0), store.log)
        self.assertEqual(old.accept, clear - 1)
        self.assertFalse(old.error)
        self.assertEqual(old.data, model.slice_reference(picture, 0, 0))
        self.assertNotEqual(store.pool[0][0], model.pack_tile(model.tile_subblocks(picture, 0, 0))[0])
        self.assertTrue(late.error)
        self.assertEqual(late.data, 0)

    def test_ring_full_of_newest(self):
        copies = CASES["ring_full_of_newest"]["copies"]
        picture = make_picture(64, 64, self.rng, 256)
        store = model.ReferenceStore()
        store.picture_start(0, 1, 1, 0)
        for k in range(copies):
            store.tile(2 + 2 * k, 0, 0, model.tile_subblocks(picture, 0, 0))
        fits = store.run([model.Request(0, 0, 0, 2 * copies - 2)])[0]
        dropped = store.run([model.Request(0, 0, 0, 2 * copies + 10)])[0]
        print(f"copy {copies - 1} returns data, copy {copies} is dropped", flush=True)
        self.assertFalse(fits.error)
        self.assertTrue(dropped.error)

    def test_write_slots(self):
        rng = random.Random(9)
        picture = make_picture(128, 128, rng, rng.choice([4, 256]))
        for y in range(0, 128, 8):
            for x in range(0, 128, 8):
                spread = rng.choice([1, 4, 16, 256])
                patch = make_picture(8, 8, rng, spread)
                for j in range(8):
                    picture.luma[y + j][x:x + 8] = patch.luma[j]
        store, end = loaded_store(picture)
        requests = [model.Request(rng.randrange(121), rng.randrange(121), 0, end + 10)
                    for _ in range(300)]
        results = store.run(requests)
        print(f"{len(results)} fetches, last accept {results[-1].accept}", flush=True)
        for bank in range(model.BANKS):
            reads = sorted(read for r in results for read in r.reads.get(bank, []))
            edges = [edge for edge, _ in reads]
            self.assertEqual(len(edges), len(set(edges)), f"bank {bank}")
            macro_at = dict(reads)
            for edge, macro in reads:
                run = [macro_at.get(edge + k) for k in range(3)]
                self.assertNotEqual(run, [macro] * 3, f"bank {bank} macro {macro} at {edge}")


if __name__ == "__main__":
    unittest.main(verbosity=2)
