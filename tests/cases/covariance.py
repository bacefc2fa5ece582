# Covariance engine

from polc_case import d_words, r_words

SLOPE_ROWS = list(range(8, 16)) + list(range(64, 72)) + list(range(160, 168)) + list(range(232, 240))
ACTUATORS = [10, 33, 80, 120]


def build(case):
    def residuals():
        return case.residuals(SLOPE_ROWS, -5000, 5000)

    def table(repeats):
        outside = [row for row in range(256) if row not in SLOPE_ROWS]
        entries = case.random.sample(SLOPE_ROWS, len(SLOPE_ROWS) - repeats)
        entries += [case.random.choice(SLOPE_ROWS) for _ in range(16 + repeats)]
        entries += [0, 255] + case.random.sample(outside, 14)
        case.random.shuffle(entries)
        return entries

    # load the matrices
    case.write_d(d_words(case.block(SLOPE_ROWS, ACTUATORS, -4000, 4000)))
    case.write_r(r_words(case.block(ACTUATORS, SLOPE_ROWS, -8000, 8000)))
    case.gain(0x5000)
    case.commit(swap=True, gain=True)

    # accumulate three frames and read them
    case.subset(table(0))
    case.cov_control(start=True)
    for tag in range(0x0D00, 0x0D03):
        case.frame(tag, residuals(), spacing=22)
    case.cov_read()

    # Clear right behind a frame's last slope beat, so that frame is cleared too
    case.idle(100)
    case.frame(0x0D03, residuals())
    case.cov_control(clear=True)

    # drop a SUBSET while running, then read two frames
    case.subset(table(8))
    for tag in range(0x0D04, 0x0D06):
        case.frame(tag, residuals())
    case.cov_read()

    # Stop, load a new table, clear and start again
    case.idle(11600)
    case.cov_control(stop=True)
    case.subset(table(12))
    case.cov_control(clear=True)
    case.cov_control(start=True)
    for tag in range(0x0D06, 0x0D08):
        case.frame(tag, residuals())

    # read then clear at once
    case.cov_read()
    case.cov_control(clear=True)

    # Cut a SUBSET by a frame that runs while stopped, then start and read one frame
    case.idle(7500)
    case.cov_control(stop=True)
    case.subset(table(0), beats=2)
    case.frame(0x0D08, residuals())
    case.cov_control(start=True)
    case.frame(0x0D09, residuals())
    case.cov_read()

    # read the status once idle
    case.idle(9000)
    case.status()
