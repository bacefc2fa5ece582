# Matrix rewrites

from polc_case import d_words, r_words
from polc_model import signed

SLOPE_ROWS = list(range(24, 32)) + list(range(120, 128)) + list(range(192, 200))
ACTUATORS = [7, 42, 64, 111]


def build(case):
    def residuals():
        return case.residuals(SLOPE_ROWS, -4000, 4000)

    # Flip low bits, always including the lowest set bit, so every nonzero element loses a bit
    def rewritten(entries):
        return {key: signed(value ^ (case.random.randint(1, 0x0FFF) | (value & -value)), 16)
                for key, value in entries.items()}

    def check_cleared(old, new):
        assert all(old[address] & ~new[address] for address in old if old[address])

    # load D and bank 1
    d_entries = case.block(SLOPE_ROWS, ACTUATORS, -5000, 5000)
    r1_entries = case.block(ACTUATORS, SLOPE_ROWS, -10000, 10000)
    case.write_d(d_words(d_entries))
    case.write_r(r_words(r1_entries))
    case.gain(0x6000)
    case.commit(swap=True, gain=True)
    case.frame(0x0E00, residuals(), spacing=22)
    case.frame(0x0E01, residuals())

    # move to bank 0
    case.write_r(r_words(case.block(ACTUATORS, SLOPE_ROWS, -10000, 10000)))
    case.commit(swap=True)
    case.frame(0x0E02, residuals())

    # Rewrite every used word of bank 1, clearing bits that were set, and return to it
    new_r1 = r_words(rewritten(r1_entries))
    check_cleared(r_words(r1_entries), new_r1)
    case.write_r(new_r1)
    case.commit(swap=True)
    case.frame(0x0E03, residuals())

    # rewrite D the same way
    new_d = d_words(rewritten(d_entries))
    check_cleared(d_words(d_entries), new_d)
    case.write_d(new_d)
    for tag in range(0x0E04, 0x0E07):
        case.frame(tag, residuals())

    # read the status once idle
    case.idle(3000)
    case.status()
