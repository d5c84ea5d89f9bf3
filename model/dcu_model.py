FRAME_BEATS = 10240
BEATS_PER_ROW = 40
ROWS = 256
BLIND_ROWS = 4
COLUMNS = 320
PIXELS = 81920
TABLE_ENTRIES = 512
COLUMN_ENTRIES = 40
CAL_FIRST = 40
LANES = 8

# TUSER kinds
START = 0b01
PIXEL = 0b00
HEADER = 0b11
DATA = 0b10

# opcodes
REG_WRITE = 1
REG_READ = 2
STORE_WRITE = 3
STORE_READ = 4
TABLE_WRITE = 5
TABLE_READ = 6

# response status
OK = 0
REFUSED = 1
BAD_OPCODE = 2
BAD_ADDRESS = 3

# error codes
E_REFUSED = 1
E_BAD_OPCODE = 2
E_BAD_ADDRESS = 3
E_SHORT_FRAME = 4
E_STRAY_BEAT = 5
E_PACKET_BREAK = 6

# register map
ID = 0x00
CTRL = 0x01
STATUS = 0x02
ERROR_CLEAR = 0x03
DIE_REF = 0x04
HOUSING_REF = 0x05
FILTER = 0x06
EDGE_THR = 0x07
BLIND_LEVEL = 0x08
GAINS = 0x09
TERMS_A = 0x0A
TERMS_B = 0x0B
TEMPS = 0x0C

ID_VALUE = 0xDC010000 + LANES

RW_REGISTERS = {
    CTRL: (0x00000007, 0x00000007),
    DIE_REF: (0x00003FFF, 0),
    HOUSING_REF: (0x00003FFF, 0),
    FILTER: (0x00000077, 0x00000033),
    EDGE_THR: (0x000000FF, 0x00000040),
    BLIND_LEVEL: (0x0000FFFF, 0),
    GAINS: (0x0001FFFF, 0x0001F444),
}
RO_REGISTERS = (ID, STATUS, TERMS_A, TERMS_B, TEMPS)
MAPPED = set(RW_REGISTERS) | set(RO_REGISTERS) | {ERROR_CLEAR}

MASK14 = (1 << 14) - 1
MASK39 = (1 << 39) - 1
MASK64 = (1 << 64) - 1


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def clamp16(value):
    return 0 if value < 0 else 65535 if value > 65535 else value


def floor_log2(value):
    return value.bit_length() - 1


def coefficient_fields(word):
    return (signed(word >> 27, 12), signed(word >> 18, 9),
            signed(word >> 9, 9), signed(word, 9))


def pack_coefficient(c0, c1, c2, c3):
    return (((c0 & 0xFFF) << 27) | ((c1 & 0x1FF) << 18)
            | ((c2 & 0x1FF) << 9) | (c3 & 0x1FF))


def column_fields(word):
    return (signed(word, 14), (word >> 14) & 0x3FFFF, signed(word >> 32, 14),
            (word >> 46) & 0xFF, (word >> 54) & 0x3FF)


def pack_column(r, b, a, n, v):
    return ((r & MASK14) | ((b & 0x3FFFF) << 14) | ((a & MASK14) << 32)
            | ((n & 0xFF) << 46) | ((v & 0x3FF) << 54))


def filter_step(state, temperature, shift, seeded):
    target = temperature << 4
    if not seeded:
        return target
    return state + ((target - state) >> shift)


def terms(f_die, f_housing, die_ref, housing_ref):
    t1 = sat((f_die >> 4) - die_ref, 12)
    t2 = min((t1 * t1) >> 10, 2047)
    t3 = sat((f_housing >> 4) - housing_ref, 12)
    return t1, t2, t3


def pixel_offset(word, t1, t2, t3):
    c0, c1, c2, c3 = coefficient_fields(word)
    p = c1 * t1 + c2 * t2 + c3 * t3
    return (c0 << 2) + (p >> 6)


def correct(x, offset, r):
    return clamp16(x - offset), clamp16(x - offset - (r >> 4))


def drift_column(r, b, a, n, v, k, gains, blind_level, scene_en, blend_en,
                 shutter, cal_valid):
    """Returns (new R, new K or None)."""
    kb = gains & 0xF
    ks = (gains >> 4) & 0xF
    kc = (gains >> 8) & 0xF
    smooth_limit = (gains >> 12) & 0x1F
    rb = sat(((b >> 2) - blind_level) << 4, 14)
    step_b = (rb - r) >> kb
    step_s = 0
    if scene_en and n >= 16:
        shift = floor_log2(n)
        if (v >> shift) <= smooth_limit:
            step_s = ((a << 6) >> shift) >> ks
    r1 = sat(r + step_b + step_s, 14)
    if shutter:
        return r1, r1
    if blend_en and cal_valid:
        return sat(r1 + ((k - r1) >> kc), 14), None
    return r1, None


def column_entry(column):
    """Table index j of a column's word."""
    return 64 * (column % 8) + column // 8


def calibration_slot(column):
    """(table index, slot) of a column's calibration K."""
    entry = column // 8
    return 64 * (column % 8) + CAL_FIRST + entry // 4, entry % 4


# MODEL

class Dcu:
    """State of one block. Memories hold None where the content is unknown."""

    def __init__(self):
        self.store = [None] * PIXELS
        self.table = [None] * TABLE_ENTRIES
        self.frame_done_pulses = 0
        self.write_log = None
        self.reset_core()
        self.filter_die = 0
        self.filter_housing = 0

    # RESETS AND TELEMETRY

    def reset_core(self):
        self.regs = {address: value for address, (_, value) in RW_REGISTERS.items()}
        self.terms_a = 0
        self.terms_b = 0
        self.temp_die = 0
        self.temp_housing = 0
        self.shutter_flag = False
        self.seeded = False
        self.cal_valid = False
        self.frames_completed = 0
        self.error_code = 0
        self.sb_error = False
        self.in_frame = False
        self.frame_beat = 0
        self.packet = None
        self.left_pixel = 0
        self.snapshot = None
        self.frame_terms = (0, 0, 0)
        self.shutter_frame = False
        self.frame_done_pulses = 0

    def reset_tel(self):
        self.shutter_flag = False

    def telemetry(self, word):
        self.temp_die = word & 0x3FFF
        self.temp_housing = (word >> 14) & 0x3FFF
        if (word >> 28) & 1:
            self.shutter_flag = True

    # REGISTERS

    def status(self):
        return ((1 if self.in_frame else 0) | (int(self.sb_error) << 1)
                | (int(self.cal_valid) << 2) | (int(self.shutter_flag) << 3)
                | (self.error_code << 8) | ((self.frames_completed & 0xFFFF) << 16))

    def read_register(self, address):
        if address in RW_REGISTERS:
            return self.regs[address]
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return self.status()
        if address == TERMS_A:
            return self.terms_a
        if address == TERMS_B:
            return self.terms_b
        if address == TEMPS:
            return self.temp_die | (self.temp_housing << 16)
        return 0

    def write_register(self, address, value):
        if address in RW_REGISTERS:
            self.regs[address] = value & RW_REGISTERS[address][0]
        elif address == ERROR_CLEAR:
            self.sb_error = False
            self.error_code = 0

    def flag(self, code):
        if not self.sb_error and self.error_code == 0:
            self.error_code = code
        self.sb_error = True

    # STREAM

    def beat(self, tuser, tlast, data):
        """One accepted beat. Returns the output beat (tuser, tlast, data,
        mask) or None when the beat is dropped. A pixel output has data as a
        tuple (frame beat index, list of eight pixels or None)."""
        if self.packet is not None:
            if tuser == DATA:
                return self.packet_data(tlast, data)
            if tuser in (START, PIXEL):
                self.flag(E_PACKET_BREAK)
            self.packet = None
        if tuser == START:
            # A marker inside a frame ends it and arms the next frame at once.
            carried = False
            if self.in_frame:
                self.flag(E_SHORT_FRAME)
                carried = self.shutter_frame
            self.arm()
            self.shutter_frame = self.shutter_frame or carried
            return self.pixel_beat(tlast, data)
        if tuser == PIXEL:
            if self.in_frame:
                return self.pixel_beat(tlast, data)
            self.flag(E_STRAY_BEAT)
            return None
        if tuser == HEADER:
            return self.header(tlast, data)
        self.flag(E_STRAY_BEAT)
        return None

    def header(self, tlast, data):
        opcode = data & 0xF
        address = (data >> 8) & 0xFF
        write_data = (data >> 32) & 0xFFFFFFFF
        start = (data >> 96) & 0x1FFFF
        if opcode < REG_WRITE or opcode > TABLE_READ:
            status = BAD_OPCODE
        elif opcode >= STORE_WRITE and self.in_frame:
            status = REFUSED
        elif opcode <= REG_READ and address not in MAPPED:
            status = BAD_ADDRESS
        elif opcode in (STORE_WRITE, STORE_READ) and start >= PIXELS:
            status = BAD_ADDRESS
        elif opcode in (TABLE_WRITE, TABLE_READ) and start >= TABLE_ENTRIES:
            status = BAD_ADDRESS
        else:
            status = OK
        value = 0
        if status == OK and opcode == REG_READ:
            value = self.read_register(address)
        elif status == OK and opcode == REG_WRITE:
            value = write_data
            self.write_register(address, write_data)
        if status != OK:
            self.flag(status)
        response = opcode | (status << 4) | (address << 8) | (value << 32) | (start << 96)
        if not tlast:
            self.packet = {"opcode": opcode, "status": status, "start": start, "beat": 0}
        return (HEADER, tlast, response, 0)

    def packet_data(self, tlast, data):
        packet = self.packet
        n = packet["beat"]
        packet["beat"] = n + 1
        if tlast:
            self.packet = None
        opcode = packet["opcode"]
        start = packet["start"]
        response = 0
        unknown = 0
        if packet["status"] == OK:
            if opcode in (STORE_WRITE, STORE_READ):
                for k in range(3):
                    index = start + 3 * n + k
                    if index >= PIXELS:
                        continue
                    if opcode == STORE_WRITE:
                        word = (data >> (39 * k)) & MASK39
                        self.store[index] = word
                        if self.write_log is not None:
                            self.write_log.append(("store", index))
                    else:
                        word = self.store[index]
                        if word is None:
                            unknown |= MASK39 << (39 * k)
                            word = 0
                    response |= word << (39 * k)
            elif opcode in (TABLE_WRITE, TABLE_READ):
                index = start + n
                if index < TABLE_ENTRIES:
                    if opcode == TABLE_WRITE:
                        response = data & MASK64
                        self.table[index] = response
                        if self.write_log is not None:
                            self.write_log.append(("table", index))
                    else:
                        word = self.table[index]
                        if word is None:
                            unknown = MASK64
                            word = 0
                        response = word
        return (DATA, tlast, response, unknown)

    # FRAMES

    def arm(self):
        self.snapshot = dict(self.regs)
        shifts = self.snapshot[FILTER]
        self.filter_die = filter_step(self.filter_die, self.temp_die, shifts & 7, self.seeded)
        self.filter_housing = filter_step(self.filter_housing, self.temp_housing,
                                          (shifts >> 4) & 7, self.seeded)
        self.seeded = True
        t1, t2, t3 = terms(self.filter_die, self.filter_housing,
                           self.snapshot[DIE_REF], self.snapshot[HOUSING_REF])
        self.frame_terms = (t1, t2, t3)
        self.terms_a = (t1 & 0xFFF) | (t2 << 16)
        self.terms_b = t3 & 0xFFF
        self.shutter_frame = self.shutter_flag
        self.shutter_flag = False
        self.in_frame = True
        self.frame_beat = 0

    def pixel_beat(self, tlast, data):
        b = self.frame_beat
        self.frame_beat = b + 1
        row = b // BEATS_PER_ROW
        entry = b % BEATS_PER_ROW
        t1, t2, t3 = self.frame_terms
        edge_thr = self.snapshot[EDGE_THR]
        pixels = []
        known = True
        left = self.left_pixel
        for i in range(LANES):
            x = (data >> (16 * i)) & 0xFFFF
            column = 8 * entry + i
            j = 64 * i + entry
            word = self.table[j]
            coefficient = self.store[8 * b + i]
            if self.write_log is not None:
                self.write_log.append(("table", j))
            if word is None or coefficient is None or left is None:
                known = False
                self.table[j] = None
                left = None
                continue
            r, bsum, a, n, v = column_fields(word)
            u, y = correct(x, pixel_offset(coefficient, t1, t2, t3), r)
            if row == 0:
                bsum, a, n, v = u, 0, 0, 0
            elif row < BLIND_ROWS:
                bsum = bsum + u
            elif column > 0:
                g = y - left
                if abs(g) <= edge_thr:
                    a = sat(a + (g >> 2), 14)
                    n = n + 1
                    v = min(v + (abs(g) >> 3), 1023)
            self.table[j] = pack_column(r, bsum, a, n, v)
            pixels.append(y)
            left = y
        self.left_pixel = left
        if b + 1 == FRAME_BEATS:
            self.end_frame()
        return (START if b == 0 else PIXEL, tlast, (b, pixels if known else None), 0)

    def end_frame(self):
        self.in_frame = False
        snapshot = self.snapshot
        ctrl = snapshot[CTRL]
        if ctrl & 1:
            self.drift(snapshot)
        self.frames_completed += 1
        self.frame_done_pulses += 1

    def drift(self, snapshot):
        ctrl = snapshot[CTRL]
        shutter = self.shutter_frame
        blends = not shutter and bool(ctrl & 4) and self.cal_valid
        new_table = list(self.table)
        for column in range(COLUMNS):
            j = column_entry(column)
            cal_index, slot = calibration_slot(column)
            word = self.table[j]
            cal_word = self.table[cal_index]
            if word is None or (cal_word is None and blends):
                new_table[j] = None
                if shutter:
                    new_table[cal_index] = None
                continue
            r, b, a, n, v = column_fields(word)
            k = signed(cal_word >> (16 * slot), 14) if cal_word is not None else 0
            r_new, k_new = drift_column(r, b, a, n, v, k, snapshot[GAINS],
                                        snapshot[BLIND_LEVEL], ctrl & 2, ctrl & 4,
                                        shutter, self.cal_valid)
            new_table[j] = (word & ~MASK14) | (r_new & MASK14)
            if self.write_log is not None:
                self.write_log.append(("table", j))
                self.write_log.append(("table", cal_index))
            if k_new is not None:
                old = new_table[cal_index]
                if old is None:
                    old = 0
                old &= ~(0xFFFF << (16 * slot))
                new_table[cal_index] = old | ((k_new & MASK14) << (16 * slot))
        self.table = new_table
        if shutter:
            self.cal_valid = True


# SELF-CHECKS

def self_test():
    assert (-5) >> 1 == -3
    assert sat(3000, 12) == 2047 and sat(-3000, 12) == -2048
    assert sat(-2048, 12) == -2048 and sat(8192, 14) == 8191
    assert clamp16(-1) == 0 and clamp16(70000) == 65535
    assert floor_log2(16) == 4 and floor_log2(255) == 7 and floor_log2(100) == 6

    # filter: seeded at 1000 counts, then a step of +10 and -10 counts with a = 3
    f = filter_step(0, 1000, 3, False)
    assert f == 16000
    assert filter_step(f, 1010, 3, True) == 16020
    assert filter_step(f, 990, 3, True) == 15980 and 15980 >> 4 == 998
    assert filter_step(16001, 1000, 3, True) == 16000

    # terms
    assert terms(16000, 16000, 700, 1200) == (300, 87, -200)
    assert terms(16383 << 4, 0, 0, 16383) == (2047, 2047, -2048)
    assert terms(0, 0, 2048, 0)[:2] == (-2048, 2047)

    # offset: P = 1500 - 261 - 1400 = -161, -161 >> 6 = -3, offset = -400 - 3
    word = pack_coefficient(-100, 5, -3, 7)
    assert coefficient_fields(word) == (-100, 5, -3, 7)
    assert pixel_offset(word, 300, 87, -200) == -403
    assert correct(1000, -403, -37) == (1403, 1406)
    assert correct(10, 500, 0) == (0, 0)
    assert correct(65000, -2000, 100) == (65535, 65535)
    assert correct(100, 0, 8191) == (100, 0)

    # drift: Rb = 1600, step_b = 93, n = 6, V >> 6 = 7, step_s = -4, R1 = 189
    gains = 4 | (4 << 4) | (4 << 8) | (31 << 12)
    assert drift_column(100, 40000, -50, 100, 500, -100, gains, 9900, 1, 0, False, True) == (189, None)
    # blend toward K = -100 with KC = 4: (-289) >> 4 = -19
    assert drift_column(100, 40000, -50, 100, 500, -100, gains, 9900, 1, 1, False, True) == (170, None)
    assert drift_column(100, 40000, -50, 100, 500, -100, gains, 9900, 1, 1, False, False) == (189, None)
    assert drift_column(100, 40000, -50, 100, 500, -100, gains, 9900, 1, 1, True, True) == (189, 189)
    # smoothness gate at its limit: V >> 6 = 15
    rough = 4 | (4 << 4) | (4 << 8) | (14 << 12)
    smooth = 4 | (4 << 4) | (4 << 8) | (15 << 12)
    assert drift_column(100, 40000, -50, 100, 1023, 0, rough, 9900, 1, 0, False, False) == (193, None)
    assert drift_column(100, 40000, -50, 100, 1023, 0, smooth, 9900, 1, 0, False, False) == (189, None)
    # too few pixels for the scene step
    assert drift_column(100, 40000, -50, 15, 0, 0, gains, 9900, 1, 0, False, False) == (193, None)
    # blind reference saturates
    assert drift_column(0, 262143, 0, 0, 0, 0, gains, 0, 0, 0, False, False) == (511, None)

    assert column_entry(0) == 0 and column_entry(9) == 65 and column_entry(319) == 7 * 64 + 39
    assert calibration_slot(0) == (40, 0) and calibration_slot(319) == (7 * 64 + 49, 3)
    assert column_fields(pack_column(-5, 262143, -8192, 252, 1023)) == (-5, 262143, -8192, 252, 1023)


if __name__ == "__main__":
    self_test()
    print("model self-test passed")
