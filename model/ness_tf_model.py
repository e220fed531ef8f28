# Ness-TF reference model

TILES = 8
LAYERS = 8
CELL_ROWS = 16
CELL_COLUMNS = 8
AZIMUTHS = 64
IP_BINS = 16
HIT_LIMIT = 256
MASK32 = 0xFFFFFFFF

OKAY = 0
ERROR = 1

ID_VALUE = 0x4E544601

# register offsets
ID = 0x0000
CTRL = 0x0004
STATUS = 0x0008
TIME_WINDOW = 0x000C
THRESHOLD = 0x0010
DIST_SHIFT = 0x0014
IP_BAND = 0x0018
HITS_IN0 = 0x0020
HITS_IN1 = 0x0024
EVENTS_IN0 = 0x0028
EVENTS_IN1 = 0x002C
TIME_DROPS = 0x0030
UNROUTED = 0x0034
OVERFLOW_DROPS = 0x0038
MISALIGNED = 0x003C
EVENTS_OUT0 = 0x0040
EVENTS_OUT1 = 0x0044
LAST_EVENT0 = 0x0048
LAST_EVENT1 = 0x004C
WINDOW = 0x0100
WEIGHT = 0x0200
RECEPTOR = 0x8000

COUNTERS = (HITS_IN0, HITS_IN1, EVENTS_IN0, EVENTS_IN1, TIME_DROPS, UNROUTED,
            OVERFLOW_DROPS, MISALIGNED, EVENTS_OUT0, EVENTS_OUT1)
LAST_EVENTS = (LAST_EVENT0, LAST_EVENT1)

# read-write registers: offset -> (reset value, implemented bits)
SETTINGS = {
    CTRL: (0x0000_0000, 0x0000_0001),
    TIME_WINDOW: (0x0FFF_0000, 0x0FFF_0FFF),
    THRESHOLD: (0x0000_0100, 0x0000_FFFF),
    DIST_SHIFT: (0x0000_0000, 0x0000_000F),
    IP_BAND: (0x0000_0F00, 0x0000_0F0F),
}
for _tile in range(TILES):
    for _layer in range(LAYERS):
        SETTINGS[WINDOW + 32 * _tile + 4 * _layer] = (0xFFFF_0000, MASK32)
for _index in range(32):
    SETTINGS[WEIGHT + 4 * _index] = (0x0000_0000, 0x0000_00FF)


def window_address(tile, layer):
    return WINDOW + 32 * tile + 4 * layer


def weight_address(index):
    return WEIGHT + 4 * index


def receptor_address(tile, layer, row, column):
    return RECEPTOR + 4 * (tile << 10 | layer << 7 | row << 3 | column)


def receptor_key(address):
    index = (address - RECEPTOR) >> 2
    return index >> 10, index >> 7 & 7, index >> 3 & 15, index & 7


# grid numbering
def tile_row(tile):
    return tile >> 1


def tile_side(tile):
    return tile & 1


def global_cell(tile, row, column):
    azimuth = 16 * tile_row(tile) + row
    ip = 8 + column if tile_side(tile) else 7 - column
    return azimuth, ip


def cell_tile(azimuth, ip):
    return (azimuth // 16) << 1 | (1 if ip >= 8 else 0)


# link words
def hit_word(layer, u, v, t):
    return (layer & 7) << 44 | (u & 0xFFFF) << 28 | (v & 0xFFFF) << 12 | (t & 0xFFF)


def eoe_word(event_id, ignored=0):
    # bits 46:32 are not part of the ID, so a test may fill them
    return 1 << 47 | (ignored & 0x7FFF) << 32 | (event_id & MASK32)


def is_eoe(word):
    return word >> 47 & 1


def decode_hit(word):
    return word >> 44 & 7, word >> 28 & 0xFFFF, word >> 12 & 0xFFFF, word & 0xFFF


def event_id_of(word):
    return word & MASK32


def is_older(first, second):
    return ((first - second) & MASK32) >= 1 << 31


def signed7(value):
    return value & 0x7F


def track_word(tile, azimuth, azimuth_offset, ip, ip_offset, response, flags,
               disappearing, displaced, neighbour_overflow, misaligned, event_id):
    return (tile << 60 | azimuth << 54 | signed7(azimuth_offset) << 47 | ip << 43
            | signed7(ip_offset) << 36 | response << 20 | flags << 12
            | disappearing << 11 | displaced << 10 | neighbour_overflow << 9
            | misaligned << 8 | (event_id & 0xFF))


def eoe_track_word(count, overflow_rows, misaligned, event_id):
    return 1 << 63 | count << 48 | overflow_rows << 40 | misaligned << 32 | (event_id & MASK32)


def decode_track(word):
    def signed(value):
        return value - 128 if value & 64 else value
    return {
        "tile": word >> 60 & 7, "azimuth": word >> 54 & 63,
        "azimuth_offset": signed(word >> 47 & 127), "ip": word >> 43 & 15,
        "ip_offset": signed(word >> 36 & 127), "response": word >> 20 & 0xFFFF,
        "flags": word >> 12 & 0xFF, "disappearing": word >> 11 & 1,
        "displaced": word >> 10 & 1, "nbr_ovf": word >> 9 & 1,
        "misaligned": word >> 8 & 1, "event": word & 0xFF,
    }


def quantize(delta, total):
    if total == 0:
        return 0
    magnitude = min(63, abs(delta) * 64 // total)
    return -magnitude if delta < 0 else magnitude


class Merger:
    """Event alignment of one tile."""

    def __init__(self):
        self.queues = ([], [])
        self.heads = [0, 0]
        self.hits = []
        self.count = 0
        self.flag_next = False

    def push(self, link, item):
        self.queues[link].append(item)

    def _head(self, link):
        queue = self.queues[link]
        return queue[self.heads[link]] if self.heads[link] < len(queue) else None

    def pending(self):
        return any(self.heads[link] < len(self.queues[link]) for link in (0, 1)) or self.count > 0

    def try_close(self):
        """Take every hit at the queue heads; close the event if both heads are EOE."""
        dropped = 0
        for link in (0, 1):
            while True:
                item = self._head(link)
                if item is None or item[0] == "eoe":
                    break
                self.heads[link] += 1
                self.count += 1
                if self.count <= HIT_LIMIT:
                    self.hits.append(item[1:])
                else:
                    dropped += 1
        first, second = self._head(0), self._head(1)
        if first is None or second is None:
            return None, dropped
        if first[1] == second[1]:
            event_id = first[1]
            misaligned = self.flag_next
            self.flag_next = False
            self.heads[0] += 1
            self.heads[1] += 1
        else:
            link = 0 if is_older(first[1], second[1]) else 1
            event_id = (first, second)[link][1]
            misaligned = True
            self.flag_next = True
            self.heads[link] += 1
        closed = {
            "id": event_id,
            "misaligned": misaligned,
            "hits": self.hits,
            "received": self.count,
            "overflow": self.count > HIT_LIMIT,
        }
        self.hits = []
        self.count = 0
        return closed, dropped


class NessTF:
    """Ness-TF as seen at its ports and registers."""

    def __init__(self):
        self.receptors = {}
        self.core_reset()

    # core reset keeps the receptor memory
    def core_reset(self):
        self.registers = {address: reset for address, (reset, _) in SETTINGS.items()}
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.mergers = [Merger() for _ in range(TILES)]
        self.inside_event = [False, False]
        # The stop rule's record of unpaired EOE IDs and the LAST_EVENT
        # registers clear only here.
        self.unpaired = ([], [])
        self.last_event = [0, 0]
        self.events = []
        self.routed = []

    # settings
    @property
    def run(self):
        return self.registers[CTRL] & 1

    @property
    def time_window(self):
        value = self.registers[TIME_WINDOW]
        return value & 0xFFF, value >> 16 & 0xFFF

    @property
    def threshold(self):
        return self.registers[THRESHOLD]

    @property
    def dist_shift(self):
        return self.registers[DIST_SHIFT]

    @property
    def ip_band(self):
        value = self.registers[IP_BAND]
        return value & 0xF, value >> 8 & 0xF

    def window(self, tile, layer):
        value = self.registers[window_address(tile, layer)]
        return value & 0xFFFF, value >> 16

    def weights(self):
        return [self.registers[weight_address(index)] for index in range(32)]

    # run control
    def link_accepts(self, link):
        """Ready of a hit link; once RUN is cleared, only while the mergers wait for it."""
        if self.run or self.inside_event[link]:
            return True
        return bool(self.unpaired[1 - link]) and not self.unpaired[link]

    def _pair(self):
        # Pair the unpaired EOE IDs as every merger does
        first, second = self.unpaired
        while first and second:
            if first[0] == second[0]:
                first.pop(0)
                second.pop(0)
            elif is_older(first[0], second[0]):
                first.pop(0)
            else:
                second.pop(0)

    def stopped(self):
        return not self.run and not self.link_accepts(0) and not self.link_accepts(1)

    def idle(self):
        return not any(merger.pending() for merger in self.mergers)

    def status(self):
        idle = self.idle()
        tiles = 0xFF if idle else 0
        return tiles << 8 | int(self.stopped()) << 1 | int(idle)

    # register access
    def access(self, write, address, data=0, size=2):
        if size != 2 or address & 3:
            return ERROR, 0
        if address >= RECEPTOR:
            if self.run or not self.idle():
                return ERROR, 0
            key = receptor_key(address)
            if write:
                self.receptors[key] = data & MASK32
                return OKAY, 0
            return OKAY, self.receptors.get(key)
        if address in SETTINGS:
            if write:
                _, bits = SETTINGS[address]
                self.registers[address] = data & bits
                return OKAY, 0
            return OKAY, self.registers[address]
        if address == ID:
            return OKAY, 0 if write else ID_VALUE
        if address == STATUS:
            return OKAY, 0 if write else self.status()
        if address in self.counters:
            return OKAY, 0 if write else self.counters[address] & MASK32
        if address in LAST_EVENTS:
            return OKAY, 0 if write else self.last_event[LAST_EVENTS.index(address)]
        return ERROR, 0

    def write(self, address, data):
        return self.access(True, address, data)[0]

    def read(self, address):
        return self.access(False, address)

    # hit links
    def accept(self, link, word):
        if not self.link_accepts(link):
            raise ValueError(f"link {link} does not accept words now")
        if is_eoe(word):
            self.counters[EVENTS_IN0 + 4 * link] += 1
            self.unpaired[link].append(event_id_of(word))
            self._pair()
            self.last_event[link] = event_id_of(word)
            self.inside_event[link] = False
            for merger in self.mergers:
                merger.push(link, ("eoe", event_id_of(word)))
        else:
            self.counters[HITS_IN0 + 4 * link] += 1
            self.inside_event[link] = True
            layer, u, v, t = decode_hit(word)
            low, high = self.time_window
            if not low <= t <= high:
                self.counters[TIME_DROPS] += 1
            else:
                tiles = [tile for tile in range(TILES)
                         if self.window(tile, layer)[0] <= u <= self.window(tile, layer)[1]]
                if not tiles:
                    self.counters[UNROUTED] += 1
                for tile in tiles:
                    self.mergers[tile].push(link, ("hit", layer, u, v))
        self._close_events()

    def accept_words(self, link, words):
        for word in words:
            self.accept(link, word)

    def offer(self, words0, words1):
        """Let both links take offered words while their ready is high; returns the words taken."""
        offered = (list(words0), list(words1))
        taken = [0, 0]
        moved = True
        while moved:
            moved = False
            for link in (0, 1):
                if taken[link] < len(offered[link]) and self.link_accepts(link):
                    self.accept(link, offered[link][taken[link]])
                    taken[link] += 1
                    moved = True
        return taken

    def _close_events(self):
        while True:
            results = [merger.try_close() for merger in self.mergers]
            for _, dropped in results:
                self.counters[OVERFLOW_DROPS] += dropped
            closed = [event for event, _ in results]
            if closed[0] is None:
                if any(event is not None for event in closed):
                    raise AssertionError("mergers closed different events")
                return
            if any(event is None or (event["id"], event["misaligned"]) != (closed[0]["id"], closed[0]["misaligned"])
                   for event in closed):
                raise AssertionError("mergers disagree on an event")
            self._finish_event(closed)

    # response, peaks and track words
    def _responses(self, tile, hits):
        weights = self.weights()
        shift = self.dist_shift
        response = [[0] * CELL_COLUMNS for _ in range(CELL_ROWS)]
        flags = [[0] * CELL_COLUMNS for _ in range(CELL_ROWS)]
        if not any(weights):
            return response, flags
        for layer, u, v in hits:
            for row in range(CELL_ROWS):
                for column in range(CELL_COLUMNS):
                    value = self.receptors.get((tile, layer, row, column))
                    if value is None:
                        raise ValueError(f"tile {tile} layer {layer} cell ({row}, {column}) has no receptor")
                    du = abs(u - (value >> 16))
                    dv = abs(v - (value & 0xFFFF))
                    qu = min(du >> shift, 7)
                    qv = min(dv >> shift, 7)
                    weight = weights[min(qu * qu + qv * qv, 31)]
                    response[row][column] = min(response[row][column] + weight, 0xFFFF)
                    if weight:
                        flags[row][column] |= 1 << layer
        return response, flags

    def _finish_event(self, closed):
        event_id = closed[0]["id"]
        misaligned = int(closed[0]["misaligned"])
        overflow = [event["overflow"] for event in closed]
        grid = [[0] * IP_BINS for _ in range(AZIMUTHS)]
        layer_flags = [[0] * IP_BINS for _ in range(AZIMUTHS)]
        for tile, event in enumerate(closed):
            if overflow[tile]:
                continue
            response, flags = self._responses(tile, event["hits"])
            for row in range(CELL_ROWS):
                for column in range(CELL_COLUMNS):
                    azimuth, ip = global_cell(tile, row, column)
                    grid[azimuth][ip] = response[row][column]
                    layer_flags[azimuth][ip] = flags[row][column]
        self.routed.append(sum(event["received"] for event in closed))
        ip_low, ip_high = self.ip_band
        tracks = [[], []]
        for tile in range(TILES):
            if overflow[tile]:
                continue
            for row in range(CELL_ROWS):
                for column in range(CELL_COLUMNS):
                    azimuth, ip = global_cell(tile, row, column)
                    word = self._peak(grid, overflow, azimuth, ip, layer_flags[azimuth][ip],
                                      ip_low, ip_high, misaligned, event_id, tile)
                    if word is not None:
                        tracks[tile_side(tile)].append(word)
        for link in (0, 1):
            overflow_rows = sum(1 << tile_row(tile) for tile in range(TILES)
                                if overflow[tile] and tile_side(tile) == link)
            eoe = eoe_track_word(len(tracks[link]), overflow_rows, misaligned, event_id)
            self.counters[EVENTS_OUT0 + 4 * link] += 1
            tracks[link].sort()
            self.events.append({"link": link, "id": event_id, "tracks": tracks[link], "eoe": eoe})
        if misaligned:
            self.counters[MISALIGNED] += 1

    def _peak(self, grid, overflow, azimuth, ip, flags, ip_low, ip_high, misaligned, event_id, tile):
        centre = grid[azimuth][ip]
        if centre < self.threshold:
            return None
        window = [[0] * 3 for _ in range(3)]
        neighbour_overflow = 0
        for da in (-1, 0, 1):
            for dg in (-1, 0, 1):
                a = (azimuth + da) % AZIMUTHS
                g = ip + dg
                if not 0 <= g < IP_BINS:
                    continue
                if overflow[cell_tile(a, g)]:
                    value = 0
                    neighbour_overflow = 1
                else:
                    value = grid[a][g]
                window[da + 1][dg + 1] = value
                if da == 0 and dg == 0:
                    continue
                if (a, g) > (azimuth, ip):
                    if not centre > value:
                        return None
                elif not centre >= value:
                    return None
        total = sum(map(sum, window))
        delta_azimuth = sum(window[2]) - sum(window[0])
        delta_ip = sum(row[2] for row in window) - sum(row[0] for row in window)
        disappearing = int(flags & 0xE0 == 0)
        displaced = int(ip < ip_low or ip > ip_high)
        return track_word(tile, azimuth, quantize(delta_azimuth, total), ip, quantize(delta_ip, total),
                          centre, flags, disappearing, displaced, neighbour_overflow, misaligned, event_id)

    def take_events(self):
        events, self.events = self.events, []
        routed, self.routed = self.routed, []
        return events, routed
