# Basic frames

from polc_case import d_words, r_words

SLOPE_ROWS = [row for base in (16, 104, 128, 248) for row in range(base, base + 8)]
ACTUATORS = [2, 13, 38, 59, 70, 81, 100, 127]


def build(case):
    # load the matrices and the first gain
    case.write_d(d_words(case.block(SLOPE_ROWS, ACTUATORS, -4000, 4000)))
    case.write_r(r_words(case.block(ACTUATORS, SLOPE_ROWS, -10000, 10000)))
    case.gain(0x3000)
    case.commit(swap=True, gain=True)

    # send frames at the slope rate
    for tag in range(0x100, 0x103):
        case.idle(200)
        case.frame(tag, case.residuals(SLOPE_ROWS, -3000, 3000), spacing=22)

    # raise the gain and send frames back to back
    case.gain(0x5000)
    case.commit(gain=True)
    for tag in range(0x103, 0x106):
        case.frame(tag, case.residuals(SLOPE_ROWS, -3000, 3000))

    # read the status once idle
    case.idle(3000)
    case.status()
