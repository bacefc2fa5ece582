# Saturation limits

from polc_case import d_words, r_words

ACTUATORS = [0, 45, 66, 90, 127]
BOUNDARY_ROWS = range(88, 96)
CANCEL_ROWS = range(200, 208)
STATE_LIMIT = (1 << 31) - 1


def build(case):
    # Fill the whole shadow bank, because every slope is nonzero in these frames
    entries = {}
    for column in range(256):
        entries[(0, column)] = -32768
        entries[(45, column)] = 32767
        entries[(66, column)] = case.random.randint(-32768, 32767)
        entries[(90, column)] = -32768 if column % 2 == 0 else 32767
        entries[(127, column)] = case.random.randint(-8000, 8000)
    case.write_r(r_words(entries))

    # clear the D columns of the driven actuators
    case.write_d(d_words({(0, actuator): 0 for actuator in ACTUATORS}))
    case.gain(0xFFFF)
    case.commit(swap=True, gain=True)

    # Drive every slope to -32768, so u of actuator 0 reaches 2^38 and its state 2^31 - 2^15
    floor = [-32768] * 256
    case.frame(0x0A00, floor)

    # Load the real D right behind the last slope beat, so it first acts after the next frame
    values = case.block(range(256), ACTUATORS, -32768, 32767)
    values.update(case.block(BOUNDARY_ROWS, ACTUATORS, -40, 40))
    values.update(case.block(CANCEL_ROWS, ACTUATORS, -40, 40))
    case.write_d(d_words(values))

    # reach the state limit, where the command rounding needs 33 bits
    case.idle(100)
    case.frame(0x0A01, floor)
    model = case.model()
    assert model.slopes == floor
    assert model.states[0] == STATE_LIMIT
    assert model.commands[0] == 32767

    # Put residuals at both limits against large predictions, on the edges of sat16 and near zero
    predictions = model.predictions
    residuals = [32767 if p > 0 else -32768 for p in predictions]
    for n, row in enumerate(BOUNDARY_ROWS):
        target = 32767 + n % 2 if predictions[row] > 0 else -32768 - n % 2
        residuals[row] = target - predictions[row]
    for n, row in enumerate(CANCEL_ROWS):
        residuals[row] = n - 4 - predictions[row]
    case.idle(100)
    case.frame(0x0A02, residuals)

    # halve the gain and send full-range residuals
    case.gain(0x8000)
    case.commit(gain=True)
    case.frame(0x0A03, [case.random.randint(-32768, 32767) for _ in range(256)])
    case.frame(0x0A04, [32767] * 256)

    # read the status once idle
    case.idle(3000)
    case.status()
