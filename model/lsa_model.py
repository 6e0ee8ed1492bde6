LANES = 8
WORDS = 64
ROWS = 8
PIXELS = 4
LINE_WORDS = WORDS * ROWS
ACCUMULATORS = 8

PIXEL_MAX = 4095
GAIN_ONE = 16384
WEIGHT_ONE = 2048
OUT_MAX = 65535
LINE_VALUE_MAX = ROWS * PIXEL_MAX
PRODUCT_MAX = (LINE_VALUE_MAX * 4095) >> 8
SUM_BITS = 22

MAP_ENTRIES = 256
MAP_ROWS = 32

# Lines of one line-time are committed within 64 lane cycles of one another, lines of two
# line-times at least 448 apart; lines committed this many cycles apart or more are of two.
OLD_SPREAD = 256


# ARITHMETIC

def corrected(raw, offset, gain):
    """Offset subtract with clamp, gain with 14 fraction bits, round and saturate to 12 bits."""
    return min(PIXEL_MAX, (max(raw - offset, 0) * gain + 8192) >> 14)


def product(value, weight):
    """Line value times the 12-bit sector weight, without its 8 lowest bits."""
    return (value * weight) >> 8


def output_pixel(total):
    """Round the 22-bit lane sum by 3 bits and saturate to 16 bits."""
    assert 0 <= total < (1 << SUM_BITS)
    return min(OUT_MAX, (total + 4) >> 3)


def split_word(word):
    return [(word >> (12 * i)) & 0xFFF for i in range(PIXELS)]


def join_word(pixels):
    word = 0
    for i, pixel in enumerate(pixels):
        word |= (pixel & 0xFFF) << (12 * i)
    return word


def calibration_word(offset, gain):
    return (offset & 0xFFF) | ((gain & 0xFFFF) << 12)


def calibration_fields(word):
    return word & 0xFFF, (word >> 12) & 0xFFFF


def calibration_address(pixel, column):
    return (pixel << 6) | column


def join_beat(pixels):
    beat = 0
    for i, pixel in enumerate(pixels):
        beat |= (pixel & 0xFFFF) << (16 * i)
    return beat


def split_beat(beat):
    return [(beat >> (16 * i)) & 0xFFFF for i in range(PIXELS)]


# HEADER

def make_tag(parity, linetime):
    return ((parity & 1) << 3) | (linetime & 7)


def pack_header(pos, line, tag, drop=False, alignment=False, damaged=False):
    return ((pos & 0xFFFFFFFF) | ((line & 0xFFFF) << 32) | ((tag & 0xF) << 48)
            | (int(bool(drop)) << 52) | (int(bool(alignment)) << 53) | (int(bool(damaged)) << 54))


def unpack_header(beat):
    return {
        "pos": beat & 0xFFFFFFFF,
        "line": (beat >> 32) & 0xFFFF,
        "tag": (beat >> 48) & 0xF,
        "drop": (beat >> 52) & 1,
        "alignment": (beat >> 53) & 1,
        "damaged": (beat >> 54) & 1,
        "zero": beat >> 55,
    }


# RECIPE

class Recipe:
    """Map and region table in two banks; the line controller reads the active one."""

    def __init__(self, regions=16):
        assert 8 <= regions <= 24
        self.regions = regions
        self.map = [[None] * MAP_ENTRIES for _ in range(2)]
        self.table = [[[None] * LANES for _ in range(regions)] for _ in range(2)]
        self.active = 0
        self.pending = False

    @property
    def shadow(self):
        return 1 - self.active

    def write_map(self, entry, value, bank=None):
        self.map[self.shadow if bank is None else bank][entry] = value & ((1 << 64) - 1)

    def write_weight(self, region, sector, weight, bank=None):
        self.table[self.shadow if bank is None else bank][region][sector] = weight & 0xFFF

    def swap(self):
        self.active ^= 1
        self.pending = False

    @staticmethod
    def map_row(pos, shift):
        return (pos >> shift) % MAP_ROWS

    def code(self, pos, shift, word, bank=None):
        entry = self.map_row(pos, shift) * 8 + word // 8
        value = self.map[self.active if bank is None else bank][entry]
        if value is None:
            raise ValueError(f"map entry {entry} was never written")
        return (value >> (8 * (word % 8))) & 0xFF

    def weight(self, code, sector, bank=None):
        if code >= self.regions:
            return 0
        value = self.table[self.active if bank is None else bank][code][sector]
        if value is None:
            raise ValueError(f"region {code} sector {sector} was never written")
        return value

    def weights(self, pos, shift, bank=None):
        """weights[k][lane] for the 64 words of a line."""
        result = []
        for word in range(WORDS):
            code = self.code(pos, shift, word, bank)
            result.append([self.weight(code, lane, bank) for lane in range(LANES)])
        return result


# LINE SUM

def sum_line(lines, weights):
    """Output beats of one line from {lane: line values[64][4]} and weights[k][lane]."""
    beats = []
    for word in range(WORDS):
        pixels = []
        for i in range(PIXELS):
            total = sum(product(values[word][i], weights[word][lane]) for lane, values in lines.items())
            pixels.append(output_pixel(total))
        beats.append(join_beat(pixels))
    return beats


# LANE

class Line:
    def __init__(self, tag, values, source=None):
        self.tag = tag
        self.values = values
        self.source = source
        self.committed_at = 0


class Lane:
    """Sensor side of one lane, stepped once per lane cycle, and its one-line FIFO."""

    def __init__(self, index, calibration=None):
        self.index = index
        self.calibration = list(calibration) if calibration else [calibration_word(0, GAIN_ONE)] * 256
        self.enabled = False
        self.cycles = 0
        self.reset_sensor()

    def reset_sensor(self):
        self.running = False
        self.active = False
        # A lane leaves reset as if its input had been idle, so a first word with sol starts a swath.
        self.previous_idle = True
        self.parity = 0
        self.column = 0
        self.row = 0
        self.linetime = 0
        self.swaths = 0
        self.accumulator = [[[0] * PIXELS for _ in range(WORDS)] for _ in range(ACCUMULATORS)]
        self.opened = [False] * ACCUMULATORS
        self.framing = False
        self.overflow = False
        self.reset_fifo()

    def reset_fifo(self):
        self.committed = None
        self.filling = None
        self.pending_commit = False

    def set_enable(self, on):
        """LANE_EN bit K: setting waits for the next swath start, clearing acts at once."""
        self.enabled = bool(on)
        if not on:
            self.running = False
            self.filling = None
            self.pending_commit = False
            self.opened = [False] * ACCUMULATORS
            self.committed = None

    def take(self):
        """The line controller reads the waiting line, which releases the FIFO."""
        line, self.committed = self.committed, None
        return line

    def write_calibration(self, address, word):
        self.calibration[address] = word & 0xFFFFFFF

    def _framing_error(self):
        self.filling = None
        self.pending_commit = False
        self.opened = [False] * ACCUMULATORS
        self.framing = True
        self.active = False

    def _commit(self):
        self.filling.committed_at = self.cycles
        self.committed = self.filling
        self.filling = None
        self.pending_commit = False

    def _swath_start(self):
        self.parity ^= 1
        self.swaths += 1
        self.running = self.enabled
        self.active = True
        self.column = self.row = self.linetime = 0
        self.opened = [False] * ACCUMULATORS
        self.filling = None
        self.pending_commit = False

    def _advance(self):
        self.column += 1
        if self.column == WORDS:
            self.column = 0
            self.row += 1
            if self.row == ROWS:
                self.row = 0
                self.linetime += 1

    def _process(self, word):
        index = (self.linetime - self.row) % ACCUMULATORS
        values = []
        for i, raw in enumerate(split_word(word)):
            offset, gain = calibration_fields(self.calibration[calibration_address(i, self.column)])
            values.append(corrected(raw, offset, gain))
        slot = self.accumulator[index][self.column]
        if self.row == 0:
            if self.column == 0:
                self.opened[index] = True
            slot[:] = values
        elif self.row < ROWS - 1:
            slot[:] = [a + v for a, v in zip(slot, values)]
        else:
            if self.column == 0:
                self.filling = None
                if self.opened[index]:
                    if self.committed is not None:
                        self.overflow = True
                    else:
                        self.filling = Line(make_tag(self.parity, self.linetime),
                                            [[0] * PIXELS for _ in range(WORDS)],
                                            (self.index, self.swaths, self.linetime))
            if self.filling is not None:
                self.filling.values[self.column] = [a + v for a, v in zip(slot, values)]
                if self.column == WORDS - 1:
                    self.pending_commit = True

    def step(self, valid, sol=False, word=0):
        """One lane cycle of the sensor port."""
        self.cycles += 1
        if not valid:
            if self.active and self.running:
                # The swath ends, and the lane goes on checking: a word without sol after the idle is an error.
                if self.column == 0 and self.row == 0:
                    if self.pending_commit:
                        self._commit()
                else:
                    self._framing_error()
            else:
                self.active = False
            self.previous_idle = True
            return
        if sol and self.previous_idle:
            self.previous_idle = False
            self._swath_start()
            if self.running:
                self._process(word)
            self._advance()
            return
        if self.previous_idle and self.swaths and self.column == 0 and self.row == 0:
            # A first word without sol at a line-time boundary still starts a swath for the parity.
            self.parity ^= 1
        self.previous_idle = False
        if not self.active:
            self._advance()
            return
        if not self.running:
            self._advance()
            return
        at_start = self.column == 0 and self.row == 0
        if bool(sol) != at_start:
            self._framing_error()
            return
        if at_start and self.pending_commit:
            self._commit()
        self._process(word)
        self._advance()


# BLOCK

class OutputLine:
    def __init__(self, header, beats, lanes):
        self.header = header
        self.beats = beats
        self.lanes = lanes


class Block:
    """Eight lanes, the line controller and the recipe, at line level."""

    def __init__(self, regions=16, calibration=None):
        self.lanes = [Lane(k, calibration[k] if calibration else None) for k in range(LANES)]
        self.recipe = Recipe(regions)
        self.lane_enable = 0
        self.map_shift = 0
        self.parity_flip = [0] * LANES
        self.reset_core()

    def reset_core(self):
        self.parity_flip = [0] * LANES
        self.realign = False
        self.line_number = 0
        self.drop = False
        self.alignment = False
        self.damaged = False
        self.status_alignment = False
        self.status_drop = False
        self.status_damaged = False
        self.recipe.active = 0
        self.recipe.pending = False
        for lane in self.lanes:
            lane.reset_fifo()

    def reset_sensor(self):
        self.parity_flip = [0] * LANES
        for lane in self.lanes:
            lane.reset_sensor()

    def reset_apb(self):
        self.set_lane_enable(0)
        self.map_shift = 0

    def set_lane_enable(self, mask):
        self.lane_enable = mask & 0xFF
        for k, lane in enumerate(self.lanes):
            lane.set_enable((mask >> k) & 1)

    def mark_damaged(self):
        """A line was completed with at least one missing lane word."""
        self.damaged = True
        self.status_damaged = True

    def step(self, words):
        """One lane cycle: words[k] is (valid, sol, data) or None for idle."""
        for lane, word in zip(self.lanes, words):
            if word is None:
                lane.step(False)
            else:
                lane.step(*word)

    def ready(self):
        enabled = [self.lanes[k] for k in range(LANES) if (self.lane_enable >> k) & 1]
        return bool(enabled) and all(lane.committed is not None for lane in enabled)

    def start(self, pos, slot_free=True):
        """Start a line if every enabled lane has one; return OutputLine, 'alignment', 'drop' or None."""
        if not self.ready():
            return None
        number = self.line_number
        self.line_number = (self.line_number + 1) & 0xFFFF
        mask = self.lane_enable
        lines = {k: self.lanes[k].take() for k in range(LANES) if (mask >> k) & 1}
        seen = {k: line.tag ^ (self.parity_flip[k] << 3) for k, line in lines.items()}
        indices = {tag & 7 for tag in seen.values()}
        parities = {tag >> 3 for tag in seen.values()}
        reference = seen[min(seen)] >> 3
        commits = [line.committed_at for line in lines.values()]
        old = max(commits) - min(commits) >= OLD_SPREAD
        if old or len(indices) != 1 or (len(parities) != 1 and not self.realign):
            # A line held while another lane's line of a later line-time came is discarded as for
            # unequal tags. After a discard, the next line whose line-time indices agree realigns
            # the parities.
            self.realign = True
            self.alignment = True
            self.status_alignment = True
            return "alignment"
        for k in seen:
            self.parity_flip[k] ^= (seen[k] >> 3) ^ reference
        self.realign = False
        if not slot_free:
            self.drop = True
            self.status_drop = True
            return "drop"
        tag = (reference << 3) | indices.pop()
        header = pack_header(pos, number, tag, self.drop, self.alignment, self.damaged)
        self.drop = self.alignment = self.damaged = False
        weights = self.recipe.weights(pos, self.map_shift)
        beats = sum_line({k: line.values for k, line in lines.items()}, weights)
        if self.recipe.pending:
            self.recipe.swap()
        return OutputLine(header, beats, lines)

    def request_swap(self, busy=False):
        """SWAP write: at once when the line controller is between lines."""
        self.recipe.pending = True
        if not busy:
            self.recipe.swap()


# SENSOR STREAM

def swath_words(linetimes, pixel):
    """(valid, sol, word) for each lane cycle of a swath; pixel(t, row, column, i) gives the raw value."""
    for t in range(linetimes):
        for row in range(ROWS):
            for column in range(WORDS):
                yield True, row == 0 and column == 0, join_word([pixel(t, row, column, i) for i in range(PIXELS)])
