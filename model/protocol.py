from .engine import MASK32

REG_WRITE, REG_READ, CHAN_WRITE, CAPTURE_RESET = 1, 2, 3, 4

ID, STATUS, CHAN_ENABLE, LOOP_ENABLE, LOOP_GAINS = 0, 1, 2, 3, 4
BLOCK_COUNT, OVERRUN_COUNT, DROP_COUNT, ERROR_COUNT = 5, 6, 7, 8
BUSY_CYCLES, MAX_SWAP_GAP, CYCLE_COUNT = 9, 10, 11

ID_VALUE = 0x48425401
REGISTER_COUNT = 12
WRITABLE = (CHAN_ENABLE, LOOP_ENABLE, LOOP_GAINS)

RECORD_REGISTER = 2
RESULT_TAG = 1
DUMP_WORDS = 512


def reg_write(index, value):
    return [(REG_WRITE << 28) | (index & 0xFF), value & MASK32]


def reg_read(index):
    return [(REG_READ << 28) | (index & 0xFF)]


def chan_write(channel, word, value):
    return [(CHAN_WRITE << 28) | ((channel & 0x1F) << 8) | (word & 0x1F), value & MASK32]


def capture_reset():
    return [CAPTURE_RESET << 28]


def gains_word(kp1, ki1, kc, k2, k3):
    return kp1 | (ki1 << 5) | (kc << 10) | (k2 << 15) | (k3 << 20)


class Registers:
    """Host-visible registers; counters are set by the caller."""

    def __init__(self):
        self.values = [0] * REGISTER_COUNT
        self.values[ID] = ID_VALUE

    def write(self, index, value):
        if index in WRITABLE:
            self.values[index] = value & MASK32

    def read(self, index):
        return self.values[index] if index < REGISTER_COUNT else 0


class CommandParser:
    """Splits a command word stream into actions, counting discarded words."""

    def __init__(self, registers):
        self.registers = registers
        self.header = None
        self.errors = 0

    def word(self, value):
        """Take one accepted word; return an action tuple or None."""
        if self.header is not None:
            header, self.header = self.header, None
            opcode = header >> 28
            if opcode == REG_WRITE:
                self.registers.write(header & 0xFF, value)
                return ("reg_write", header & 0xFF, value)
            return ("chan_write", (header >> 8) & 0x1F, header & 0x1F, value)
        opcode = value >> 28
        if opcode in (REG_WRITE, CHAN_WRITE):
            self.header = value
            return None
        if opcode == REG_READ:
            return ("reg_read", value & 0xFF, self.registers.read(value & 0xFF))
        if opcode == CAPTURE_RESET:
            return ("capture_reset",)
        self.errors += 1
        return ("error",)


def register_record(index, value):
    return [((value & MASK32) << 32) | (RECORD_REGISTER << 28) | (index & 0xFF)]


def result_header(channel, generation, overrun):
    return (RESULT_TAG << 28) | ((generation & 0xF) << 24) | ((overrun & 1) << 23) | ((channel & 0x1F) << 16)


def result_record(result_words):
    return [(result_words[2 * k + 1] << 32) | result_words[2 * k] for k in range(8)]


class DumpBuffer:
    """Admission of whole records; reads drain words when the host is ready."""

    def __init__(self, capacity=DUMP_WORDS):
        self.capacity = capacity
        self.words = []
        self.dropped = 0

    def offer(self, record):
        if len(self.words) + len(record) > self.capacity:
            self.dropped += 1
            return False
        self.words.extend(record)
        return True

    def read(self):
        return self.words.pop(0) if self.words else None
