"""Reference store model"""

import heapq
import math
from dataclasses import dataclass, field

LINE_BITS = 128
HEADER_BITS = 80
MAX_LINES = 7
BANKS = 4
RING_LINES = 512
SLOTS = 16
CTU_TILES = 8
REF_BITS = 912
WIDTHS = (0, 1, 2, 4, 8)
PICTURE_NUMBERS = 4


def decode_interval(decoders):
    return math.ceil(6 / decoders)


def fetch_latency(decoders):
    return 12 + decode_interval(decoders)


# compressor

def compress_subblock(samples):
    low = min(samples)
    spread = max(samples) - low
    width = next(w for w in WIDTHS if spread < (1 << w))
    return low, width, [s - low for s in samples]


def pack_tile(subblocks):
    bits = 0
    fields = []
    for s, samples in enumerate(subblocks):
        low, width, offsets = compress_subblock(samples)
        bits |= low << (11 * s)
        bits |= WIDTHS.index(width) << (11 * s + 8)
        fields.append((width, offsets))

    position = HEADER_BITS
    for width, offsets in fields:
        for i, offset in enumerate(offsets):
            bits |= offset << (position + width * i)
        position += 16 * width

    count = math.ceil(position / LINE_BITS)
    mask = (1 << LINE_BITS) - 1
    return [(bits >> (LINE_BITS * k)) & mask for k in range(count)]


def line_count(subblocks):
    total = HEADER_BITS + sum(16 * compress_subblock(s)[1] for s in subblocks)
    return math.ceil(total / LINE_BITS)


# decoder

def unpack_tile(lines):
    bits = 0
    for k, line in enumerate(lines):
        bits |= line << (LINE_BITS * k)

    subblocks = []
    position = HEADER_BITS
    for s in range(6):
        low = (bits >> (11 * s)) & 0xFF
        width = WIDTHS[(bits >> (11 * s + 8)) & 0x7]
        mask = (1 << width) - 1
        subblocks.append([low + ((bits >> (position + width * i)) & mask) for i in range(16)])
        position += 16 * width
    if position > LINE_BITS * len(lines):
        raise ValueError("tile needs more lines than it has")
    return subblocks


# pictures and tiles

@dataclass
class Picture:
    """Samples of one 4:2:0 picture, indexed [row][column]."""
    luma: list
    cb: list
    cr: list

    @property
    def width(self):
        return len(self.luma[0])

    @property
    def height(self):
        return len(self.luma)


def tile_subblocks(picture, tx, ty):
    blocks = []
    for row, column in ((0, 0), (0, 4), (4, 0), (4, 4)):
        blocks.append([picture.luma[8 * ty + row + i // 4][8 * tx + column + i % 4]
                       for i in range(16)])
    for plane in (picture.cb, picture.cr):
        blocks.append([plane[4 * ty + i // 4][4 * tx + i % 4] for i in range(16)])
    return blocks


def tile_samples(subblocks):
    """Luma 8x8, Cb 4x4 and Cr 4x4 of a tile, indexed [row][column]."""
    luma = [[0] * 8 for _ in range(8)]
    for s, (row, column) in enumerate(((0, 0), (0, 4), (4, 0), (4, 4))):
        for i in range(16):
            luma[row + i // 4][column + i % 4] = subblocks[s][i]
    cb = [[subblocks[4][4 * j + i] for i in range(4)] for j in range(4)]
    cr = [[subblocks[5][4 * j + i] for i in range(4)] for j in range(4)]
    return luma, cb, cr


def tile_beats(subblocks):
    return [sum(sample << (8 * i) for i, sample in enumerate(block)) for block in subblocks]


# crop

def fetch_tiles(x, y):
    tiles = [(x // 8, y // 8)]
    if x % 8:
        tiles.append((x // 8 + 1, y // 8))
    if y % 8:
        tiles.append((x // 8, y // 8 + 1))
    if x % 8 and y % 8:
        tiles.append((x // 8 + 1, y // 8 + 1))
    return tiles


def chroma_positions(start):
    """Five chroma rows or columns of a window at luma position start."""
    base = start // 2
    fifth = base + 4 if start % 2 else base + 3
    return [base, base + 1, base + 2, base + 3, fifth]


def pack_reference(luma, cb, cr):
    data = 0
    for j in range(8):
        for i in range(8):
            data |= luma[j][i] << (8 * (8 * j + i))
    for base, window in ((512, cb), (712, cr)):
        for j in range(5):
            for i in range(5):
                data |= window[j][i] << (base + 8 * (5 * j + i))
    return data


def crop(x, y, samples_of_tile):
    """Reference block at (x, y) from the decoded tiles that it overlaps.

    samples_of_tile maps (tx, ty) to the (luma, cb, cr) arrays of tile_samples.
    """
    def luma(column, row):
        return samples_of_tile[(column // 8, row // 8)][0][row % 8][column % 8]

    def chroma(plane, column, row):
        return samples_of_tile[(column // 4, row // 4)][plane][row % 4][column % 4]

    block = [[luma(x + i, y + j) for i in range(8)] for j in range(8)]
    columns = chroma_positions(x)
    rows = chroma_positions(y)
    cb = [[chroma(1, c, r) for c in columns] for r in rows]
    cr = [[chroma(2, c, r) for c in columns] for r in rows]
    return pack_reference(block, cb, cr)


def slice_reference(picture, x, y):
    """Reference block cut straight out of a picture."""
    block = [[picture.luma[y + j][x + i] for i in range(8)] for j in range(8)]
    columns = chroma_positions(x)
    rows = chroma_positions(y)
    cb = [[picture.cb[r][c] for c in columns] for r in rows]
    cr = [[picture.cr[r][c] for c in columns] for r in rows]
    return pack_reference(block, cb, cr)


# allocator

def bank_of(tx, ty):
    return ((ty & 1) << 1) | (tx & 1)


def tile_in_bank(tx, ty):
    return (((ty >> 1) & 3) << 2) | ((tx >> 1) & 3)


@dataclass
class Entry:
    pointer: int = 0
    count: int = 0
    dropped: bool = False


@dataclass
class Request:
    x: int
    y: int
    picture: int
    appear: int = 0


@dataclass
class Result:
    request: Request
    accept: int
    ready: int
    error: bool
    data: int
    banks: dict = field(default_factory=dict)

    @property
    def reads(self):
        """Read edge and macro of each line, right-aligned so the last is at A + 7."""
        return {bank: [(self.accept + 8 - count + k, (pointer + k) % RING_LINES % 2)
                       for k in range(count)]
                for bank, (pointer, count) in self.banks.items()}


class ReferenceStore:
    """Allocator, index, pool and fetch timing of the store.

    Events are given with the edge at which their residency clears and slot
    clears land. The newest CTU advances one edge later, and the tile's index
    entry is written at its publish edge (one edge later by default).
    """

    def __init__(self, decoders=2):
        self.decoders = decoders
        self.interval = decode_interval(decoders)
        self.latency = fetch_latency(decoders)

        self.picture_open = False
        self.picture = 0
        self.width = 0
        self.height = 0
        self.oldest = 0
        self.newest = -1

        self.head = [0] * BANKS
        self.used = [0] * BANKS
        self.ctu_lines = {}
        self.pool = [[0] * RING_LINES for _ in range(BANKS)]
        self.index = [[[Entry() for _ in range(16)] for _ in range(SLOTS)] for _ in range(BANKS)]

        self.actions = []
        self.sequence = 0
        self.settled = -1
        self.last_read_accept = [None] * BANKS
        self.log = []

    # event queue

    def _queue(self, edge, action):
        heapq.heappush(self.actions, (edge, self.sequence, action))
        self.sequence += 1

    def settle(self, edge):
        """Apply every action up to and including edge."""
        while self.actions and self.actions[0][0] <= edge:
            when, _, action = heapq.heappop(self.actions)
            action(when)
        self.settled = max(self.settled, edge)

    def picture_start(self, edge, width, height, number):
        self._queue(edge, lambda when: self._picture_start(when, width, height, number))

    def tile(self, edge, tx, ty, subblocks, publish=None):
        lines = pack_tile(subblocks)
        publish = edge + 1 if publish is None else publish
        self._queue(edge, lambda when: self._tile(when, tx, ty, lines, publish))

    def dropped_tile(self, edge, tx, ty, publish=None):
        publish = edge + 1 if publish is None else publish
        self._queue(edge, lambda when: self._tile(when, tx, ty, None, publish))

    def load_picture(self, edge, picture, number, spacing=2):
        """Send a picture start and every tile in CTU raster order, from edge on."""
        ctus_x = math.ceil(picture.width / 64)
        ctus_y = math.ceil(picture.height / 64)
        self.picture_start(edge, ctus_x, ctus_y, number)
        for cy in range(ctus_y):
            for cx in range(ctus_x):
                for ty in range(8 * cy, 8 * cy + 8):
                    for tx in range(8 * cx, 8 * cx + 8):
                        edge += spacing
                        self.tile(edge, tx, ty, tile_subblocks(picture, tx, ty))
        return edge

    # allocator steps

    def raster(self, tx, ty):
        return (ty // CTU_TILES) * self.width + tx // CTU_TILES

    def resident(self, ctu):
        return self.oldest <= ctu <= self.newest

    def _evict_oldest(self, edge):
        lines = self.ctu_lines.pop(self.oldest, [0] * BANKS)
        for bank in range(BANKS):
            self.used[bank] -= lines[bank]
        self.log.append((edge, "evict", self.oldest))
        self.oldest += 1

    def _picture_start(self, edge, width, height, number):
        if not (1 <= width <= 128 and 1 <= height <= 128):
            return
        while self.oldest <= self.newest:
            self._evict_oldest(edge)
        self.picture_open = True
        self.picture = number % PICTURE_NUMBERS
        self.width = width
        self.height = height
        self.oldest = 0
        self.newest = -1
        self.log.append((edge, "picture", number))

    def _tile(self, edge, tx, ty, lines, publish):
        if not self.picture_open:
            return
        if tx >= CTU_TILES * self.width or ty >= CTU_TILES * self.height:
            return
        ctu = self.raster(tx, ty)
        if ctu < self.newest:
            return

        # open a later CTU
        if ctu > self.newest:
            if ctu > self.newest + 1:
                while self.oldest <= self.newest:
                    self._evict_oldest(edge)
            elif ctu - SLOTS >= self.oldest:
                self._evict_oldest(edge)
            for bank in range(BANKS):
                self.index[bank][ctu % SLOTS] = [Entry() for _ in range(16)]
            self.log.append((edge, "clear", ctu % SLOTS))
            empty = self.oldest > self.newest
            self.ctu_lines[ctu] = [0] * BANKS
            self._queue(edge + 1, lambda when: self._advance(when, ctu, empty))

        # make room in the tile's bank
        bank = bank_of(tx, ty)
        entry = Entry(dropped=True)
        if lines is not None:
            while self.used[bank] + len(lines) > RING_LINES and self.oldest < ctu \
                    and self.oldest <= self.newest:
                self._evict_oldest(edge)
            if self.used[bank] + len(lines) <= RING_LINES:
                entry = Entry(pointer=self.head[bank], count=len(lines))
                for k, line in enumerate(lines):
                    self.pool[bank][(self.head[bank] + k) % RING_LINES] = line
                self.head[bank] = (self.head[bank] + len(lines)) % RING_LINES
                self.used[bank] += len(lines)
                self.ctu_lines[ctu][bank] += len(lines)

        slot = ctu % SLOTS
        self._queue(publish, lambda when: self._write_entry(when, bank, slot, tile_in_bank(tx, ty), entry))

    def _advance(self, edge, ctu, empty):
        if empty:
            self.oldest = ctu
        self.newest = ctu
        self.log.append((edge, "newest", ctu))

    def _write_entry(self, edge, bank, slot, tile, entry):
        self.index[bank][slot][tile] = entry
        self.log.append((edge, "entry", bank, slot, tile, entry))

    # fetch outcome

    def lookup(self, x, y):
        """Index entries of the fetch's tiles, as the index returns them now."""
        found = []
        for tx, ty in fetch_tiles(x, y):
            inside = tx < CTU_TILES * self.width and ty < CTU_TILES * self.height
            ctu = self.raster(tx, ty) if inside else None
            entry = self.index[bank_of(tx, ty)][ctu % SLOTS][tile_in_bank(tx, ty)] if inside else None
            found.append((tx, ty, inside, ctu, Entry(entry.pointer, entry.count, entry.dropped)
                          if entry else None))
        return found

    def judge(self, picture, tiles):
        """Outcome of the table in order, without the reservations."""
        if not self.picture_open:
            return "error"
        if picture % PICTURE_NUMBERS == (self.picture + 1) % PICTURE_NUMBERS:
            return "wait"
        if picture % PICTURE_NUMBERS != self.picture:
            return "error"
        if any(not inside for _, _, inside, _, _ in tiles):
            return "error"
        if any(ctu < self.oldest or ctu > self.newest + 1 for _, _, _, ctu, _ in tiles):
            return "error"
        if any(self.resident(ctu) and entry.dropped for _, _, _, ctu, entry in tiles):
            return "error"
        if any(ctu == self.newest + 1 for _, _, _, ctu, _ in tiles):
            return "wait"
        if any(ctu == self.newest and entry.count == 0 for _, _, _, ctu, entry in tiles):
            return "wait"
        if any(entry.count == 0 for _, _, _, _, entry in tiles):
            return "error"
        return "data"

    def reserved(self, tiles, accept):
        for tx, ty, _, _, entry in tiles:
            last = self.last_read_accept[bank_of(tx, ty)]
            if last is not None and accept - last < max(entry.count, self.interval):
                return True
        return False

    def read_data(self, x, y, tiles):
        samples = {}
        for tx, ty, _, _, entry in tiles:
            bank = bank_of(tx, ty)
            lines = [self.pool[bank][(entry.pointer + k) % RING_LINES] for k in range(entry.count)]
            samples[(tx, ty)] = tile_samples(unpack_tile(lines))
        return crop(x, y, samples)

    def run(self, requests, limit=100000):
        """Accept edge and result of each request, in order.

        A request appears in its cycle or in the cycle of the previous accept,
        whichever is later, and stays until it is accepted.
        """
        results = []
        previous = None
        for request in requests:
            appear = request.appear if previous is None else max(request.appear, previous)
            edge = appear + 1
            while True:
                if edge > appear + limit:
                    raise RuntimeError(f"request {request} still waits at edge {edge}")

                # lookup returns the entry from before this edge's write
                self.settle(edge - 1)
                tiles = self.lookup(request.x, request.y)
                self.settle(edge)

                outcome = self.judge(request.picture, tiles)
                if outcome == "data" and self.reserved(tiles, edge + 2):
                    outcome = "wait"
                if outcome != "wait":
                    break
                edge += 1

            # decision in cycle edge, req_ready at edge + 1, accept at edge + 2
            data = self.read_data(request.x, request.y, tiles) if outcome == "data" else 0
            accept = edge + 2
            self.settle(accept)
            if outcome == "data":
                stale = (not self.picture_open or self.picture != request.picture % PICTURE_NUMBERS
                         or any(ctu < self.oldest for _, _, _, ctu, _ in tiles))
                if stale:
                    outcome = "error"
                    data = 0
            banks = {}
            if outcome == "data":
                for tx, ty, _, _, entry in tiles:
                    banks[bank_of(tx, ty)] = (entry.pointer, entry.count)
                    self.last_read_accept[bank_of(tx, ty)] = accept
            results.append(Result(request, accept, accept + self.latency,
                                  outcome == "error", data, banks))
            previous = accept
        return results
