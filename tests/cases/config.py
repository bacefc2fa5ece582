# Configuration packets and packet rules

from polc_case import d_words, r_words
from polc_model import DROPPED

SLOPE_ROWS = list(range(40, 48)) + list(range(176, 184))
ACTUATORS = [5, 27, 60, 99]


def build(case):
    def residuals():
        return case.residuals(SLOPE_ROWS, -4000, 4000)

    # load D and bank 1, then make bank 1 active
    case.write_d(d_words(case.block(SLOPE_ROWS, ACTUATORS, -6000, 6000)))
    case.write_r(r_words(case.block(ACTUATORS, SLOPE_ROWS, -12000, 12000)))
    case.gain(0x4000)
    case.commit(swap=True, gain=True)
    case.frame(0x0C00, residuals(), spacing=22)

    # write bank 0 while bank 1 stays in use
    case.write_r(r_words(case.block(ACTUATORS, SLOPE_ROWS, -12000, 12000)))
    case.frame(0x0C01, residuals(), spacing=22)

    # swap the bank only
    case.commit(swap=True)
    case.frame(0x0C02, residuals())

    # load the gain only
    case.gain(0x9000)
    case.commit(gain=True)
    case.frame(0x0C03, residuals())

    # commit with neither bit
    case.commit()
    case.frame(0x0C04, residuals())

    # Stage a gain without a commit, and rewrite D right behind the last slope beat
    case.gain(0x1234)
    case.frame(0x0C05, residuals())
    case.write_d(d_words(case.block(SLOPE_ROWS, ACTUATORS, -6000, 6000)))
    case.frame(0x0C06, residuals())
    case.frame(0x0C07, residuals())
    case.idle(3000)
    case.status()

    # Abandon a frame one beat short, with a type 3 beat inside it, by a COMMIT of the staged gain
    case.idle(100)
    cut = residuals()
    case.frame(0x0CEE, cut, beats=5)
    case.beat(DROPPED, 0x5A5A)
    for b in range(5, 31):
        case.slope_beat(cut[8 * b:8 * b + 8])
    case.commit(gain=True)
    case.frame(0x0C08, residuals())

    # Cut a WRITE_R of the shadow bank after five of sixteen words, with a type 3 beat inside it
    rewrite = r_words(case.block([5, 27], [40, 41], -12000, 12000))
    first = sorted(rewrite)[0]
    words = {address: rewrite[address] for address in range(first, first + 5)}
    case.write_r(dict(list(words.items())[:3]), count=16)
    case.beat(DROPPED, 0)
    for address in sorted(words)[3:]:
        case.payload(words[address])
    case.commit(swap=True)
    case.frame(0x0C09, residuals())

    # send stray beats, type 3 beats and unknown opcodes with beats behind them
    case.idle(50)
    case.slope_beat([1, 2, 3, 4, 5, 6, 7, 8])
    case.slope_beat([-1] * 8)
    case.payload(0x0203_0001_0000_0003)
    case.payload(0x03)
    case.payload(0x05)
    case.beat(DROPPED, 0x01)
    case.beat(DROPPED, (1 << 128) - 1)
    case.header(0x0C, (16 << 16) | (0x100 << 32))
    case.payload(0x1111)
    case.payload(0x2222)
    case.payload(0x3333)
    case.slope_beat([100] * 8)
    case.header(0x00)
    case.header(0xFF, 0x0C0A << 16)
    case.frame(0x0C0A, residuals())

    # read the status once idle
    case.idle(3000)
    case.status()
