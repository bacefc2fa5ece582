# Rosestone-POLC reference model

SLOPE = 0
HEADER = 1
PAYLOAD = 2
DROPPED = 3
COMMAND = 0

FRAME = 0x01
WRITE_D = 0x02
WRITE_R = 0x03
GAIN = 0x04
SUBSET = 0x05
COMMIT = 0x06
COV_CONTROL = 0x07
COV_READ = 0x08
STATUS = 0x09

SLOPES = 256
ACTUATORS = 128
PARTITIONS = 4
SUBSET_ENTRIES = 64
SUBSET_BEATS = 4
MATRIX_WORDS = 4096
PARTITION_WORDS = 1024
COMMAND_BEATS = 16
COV_READ_BEATS = 2048
STATUS_BEATS = 2

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

STATUS_FIELDS = (
    'frames_done',
    'frames_abandoned',
    'packets_cut',
    'beats_type3',
    'beats_stray',
    'opcodes_unknown',
    'subset_dropped',
    'cov_commands_dropped',
    'snapshots_skipped',
    'status_dropped',
    'gain_active',
    'gain_staged',
    'flags',
    'cov_frames',
    'reserved_14',
    'reserved_15',
)


class ModelError(Exception):
    pass


class UnwrittenWord(ModelError):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def field(data, low, width):
    return (data >> low) & ((1 << width) - 1)


def unpack_elements(word):
    return [signed(word >> (16 * i), 16) for i in range(8)]


def pack_elements(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * i)
    return word


# Arithmetic

def prediction(total):
    return signed(signed(total, 40) >> 12, 28)


def pol_slope(residual, predicted):
    return saturate(residual + predicted, 16)


def next_state(state, gain, total):
    leak = ((65536 - gain) * state) >> 16
    drive = (gain * (signed(total, 40) >> 7)) >> 16
    return saturate(leak + drive, 32)


def command(state):
    return saturate((state + 128) >> 8, 16)


class PolcModel:

    def __init__(self):
        # Keep D and R unknown until written, because a core reset leaves them as they were
        self.d_words = {}
        self.r_words = ({}, {})

        # core reset state
        self.states = [0] * ACTUATORS
        self.commands = [0] * ACTUATORS
        self.predictions = [0] * SLOPES
        self.slopes = [0] * SLOPES
        self.sums = [0] * ACTUATORS
        self.gain_active = 0
        self.gain_staged = 0
        self.bank = 0
        self.subset = list(range(SUBSET_ENTRIES))
        self.running = False
        self.covariance = [0] * (SUBSET_ENTRIES * SUBSET_ENTRIES)
        self.cov_frames = 0
        self.frames = 0
        self.counters = {
            'frames_abandoned': 0,
            'packets_cut': 0,
            'beats_type3': 0,
            'beats_stray': 0,
            'opcodes_unknown': 0,
            'subset_dropped': 0,
        }

        # decoder state
        self.frame_residuals = None
        self.frame_tag = 0
        self.write_words = None
        self.write_address = 0
        self.write_remaining = 0
        self.subset_data = None
        self.subset_dropping = False

        # output streams
        self.command_beats = []
        self.reply_beats = []

    def take(self, beat_type, data):
        """Process one input beat and return what it started or finished, for the timing check."""
        if beat_type == DROPPED:
            self.counters['beats_type3'] += 1
            return None
        if beat_type == HEADER:
            self._interrupt()
            return self._header(data)
        if beat_type == SLOPE:
            return self._slope(data)
        return self._payload(data)

    def run(self, beats):
        return [self.take(beat_type, data) for _, beat_type, data in beats]

    # Decoder

    def _interrupt(self):
        if self.frame_residuals is not None:
            self.counters['frames_abandoned'] += 1
        if self.write_remaining or self.subset_data is not None:
            self.counters['packets_cut'] += 1
        self.frame_residuals = None
        self.write_remaining = 0
        self.subset_data = None

    def _header(self, data):
        opcode = field(data, 0, 8)

        if opcode == FRAME:
            self.frame_tag = field(data, 16, 16)
            self.frame_residuals = []
            return None

        if opcode in (WRITE_D, WRITE_R):
            if opcode == WRITE_D:
                self.write_words = self.d_words
            else:
                self.write_words = self.r_words[1 - self.bank]
            self.write_remaining = field(data, 16, 16)
            self.write_address = field(data, 32, 12)
            return 'write_d' if opcode == WRITE_D else None

        if opcode == GAIN:
            self.gain_staged = field(data, 32, 16)
            return None

        if opcode == SUBSET:
            self.subset_data = []
            self.subset_dropping = self.running
            if self.running:
                self.counters['subset_dropped'] += 1
            return 'subset'

        if opcode == COMMIT:
            if field(data, 32, 1):
                self.bank ^= 1
            if field(data, 33, 1):
                self.gain_active = self.gain_staged
            return 'commit'

        if opcode == COV_CONTROL:
            clear = field(data, 32, 1)
            if clear:
                self.covariance = [0] * len(self.covariance)
                self.cov_frames = 0
            if field(data, 34, 1):
                self.running = False
            elif field(data, 33, 1):
                self.running = True
            return 'cov_clear' if clear else 'cov_control'

        if opcode == COV_READ:
            self._send_covariance()
            return 'cov_read'

        if opcode == STATUS:
            self._send_status()
            return 'status'

        self.counters['opcodes_unknown'] += 1
        return None

    def _slope(self, data):
        if self.frame_residuals is None:
            self.counters['beats_stray'] += 1
            return None
        self.frame_residuals.extend(unpack_elements(data))
        if len(self.frame_residuals) < SLOPES:
            return 'first_slope' if len(self.frame_residuals) == 8 else 'slope'
        residuals = self.frame_residuals
        self.frame_residuals = None
        return self._complete_frame(residuals)

    def _payload(self, data):
        if self.write_remaining:
            is_d = self.write_words is self.d_words
            self.store(self.write_words, self.write_address, data)
            self.write_address = (self.write_address + 1) % MATRIX_WORDS
            self.write_remaining -= 1
            return 'write_d' if is_d else None

        if self.subset_data is not None:
            self.subset_data.append(data)
            if len(self.subset_data) == SUBSET_BEATS:
                if not self.subset_dropping:
                    self.subset = [field(self.subset_data[e // 16], 8 * (e % 16), 8)
                                   for e in range(SUBSET_ENTRIES)]
                self.subset_data = None
            return None

        self.counters['beats_stray'] += 1
        return None

    def store(self, words, address, data):
        words[address] = data

    # Frame

    def _fetch(self, words, address, name):
        try:
            return words[address]
        except KeyError:
            raise UnwrittenWord('frame %d (tag 0x%04x) reads %s word 0x%03x, which was never written'
                                % (self.frames + 1, self.frame_tag, name, address)) from None

    def _complete_frame(self, residuals):
        slopes = [pol_slope(r, p) for r, p in zip(residuals, self.predictions)]

        # Skip the words of a zero slope, since they cannot change a sum
        bank = self.r_words[self.bank]
        sums = [0] * ACTUATORS
        for column, slope in enumerate(slopes):
            if slope == 0:
                continue
            for partition in range(PARTITIONS):
                for group in range(4):
                    address = PARTITION_WORDS * partition + 4 * column + group
                    word = self._fetch(bank, address, 'R bank %d' % self.bank)
                    base = 32 * partition + 8 * group
                    for i, element in enumerate(unpack_elements(word)):
                        sums[base + i] += element * slope
        sums = [signed(total, 40) for total in sums]

        # integrate and send
        self.states = [next_state(x, self.gain_active, u) for x, u in zip(self.states, sums)]
        self.commands = [command(x) for x in self.states]
        self.slopes = slopes
        self.sums = sums
        self.frames += 1
        self._send_commands()

        # capture the subset
        captured = self.running
        if captured:
            self._accumulate(slopes)

        # predict the next frame
        totals = [0] * SLOPES
        for column, value in enumerate(self.commands):
            if value == 0:
                continue
            for partition in range(PARTITIONS):
                for group in range(8):
                    address = PARTITION_WORDS * partition + 128 * group + column
                    word = self._fetch(self.d_words, address, 'D')
                    base = 64 * partition + 8 * group
                    for i, element in enumerate(unpack_elements(word)):
                        totals[base + i] += element * value
        self.predictions = [prediction(total) for total in totals]

        return 'frame_captured' if captured else 'frame'

    def _accumulate(self, slopes):
        values = [slopes[index] for index in self.subset]
        for a, left in enumerate(values):
            if left == 0:
                continue
            row = SUBSET_ENTRIES * a
            for b, right in enumerate(values):
                self.covariance[row + b] = (self.covariance[row + b] + left * right) & MASK64
        self.cov_frames = (self.cov_frames + 1) & MASK32

    # Output

    def _send_commands(self):
        header = FRAME | (self.frame_tag << 16) | ((self.frames & MASK32) << 32)
        self.command_beats.append((HEADER, header))
        for b in range(COMMAND_BEATS):
            self.command_beats.append((COMMAND, pack_elements(self.commands[8 * b:8 * b + 8])))

    def _send_covariance(self):
        header = COV_READ | (COV_READ_BEATS << 16) | (self.cov_frames << 32)
        self.reply_beats.append((HEADER, header))
        for k in range(COV_READ_BEATS):
            data = self.covariance[2 * k] | (self.covariance[2 * k + 1] << 64)
            self.reply_beats.append((PAYLOAD, data))

    def status_fields(self):
        values = dict(self.counters)
        values['frames_done'] = self.frames
        values['gain_active'] = self.gain_active
        values['gain_staged'] = self.gain_staged
        values['flags'] = self.bank | (int(self.running) << 1)
        values['cov_frames'] = self.cov_frames

        # Ring, queue and STATUS overflows depend on timing, so they stay 0 and cases avoid them
        return [values.get(name, 0) & 0xFFFF for name in STATUS_FIELDS]

    def _send_status(self):
        fields = self.status_fields()
        self.reply_beats.append((HEADER, STATUS | (STATUS_BEATS << 16)))
        for b in range(STATUS_BEATS):
            data = 0
            for f in range(8):
                data |= fields[8 * b + f] << (16 * f)
            self.reply_beats.append((PAYLOAD, data))
