# Timing check for test cases

import math

from polc_model import COV_READ_BEATS, STATUS_BEATS

LINK_TO_CORE = 1250 / 909

# Durations in core cycles, rounded up from the frame schedule
FIFO_DEPTH = 32
CROSSING = 12
SLOPE_BEAT = 32
RPASS_TAIL = 48
FINAL_STEP = 160
PREDICTION_PASS = 1100
COV_UPDATE = 2100
COV_CLEAR = 300
RING_DEPTH = 16
QUEUE_DEPTH = 4

# The testbench may hold cmd_ready low, but never for more than three cycles in four
OUTPUT_SLOWDOWN = 4

QUIET_MARGIN = 256
STATUS_SETTLE = 64


class TimingError(Exception):
    pass


def link_cycles(core_cycles):
    return math.ceil(core_cycles / LINK_TO_CORE)


def estimate(beats, events):
    """Return the core cycles that a case takes, or raise where its outcome would depend on timing.

    The estimate is deliberately late for work in flight and early for the arrival of the next
    beat, so a case that passes keeps the snapshot ring and the command queue from filling and
    sends STATUS only when nothing runs.
    """
    accepted = 0.0
    decoded = []
    decode = 0.0
    rpass_done = 0.0
    final_done = 0.0
    prediction_done = 0.0
    cov_free = 0.0
    reply_free = 0.0
    ring = []
    queue = []
    settle = 0.0

    for index, ((gap, _, _), event) in enumerate(zip(beats, events)):
        # arrival through the input buffer
        accepted += (gap + 1) * LINK_TO_CORE
        if index >= FIFO_DEPTH:
            accepted = max(accepted, decoded[index - FIFO_DEPTH])
        start = max(accepted + CROSSING, decode + 1)

        if start < settle:
            raise TimingError('beat %d follows a STATUS too closely, add %d idle link cycles'
                              % (index, link_cycles(settle - start)))

        # waits of the packet rules
        if event in ('first_slope', 'write_d'):
            start = max(start, prediction_done)
        elif event in ('slope', 'frame', 'frame_captured'):
            start = max(start, decode + SLOPE_BEAT)
        elif event == 'commit':
            start = max(start, final_done)
        elif event == 'subset':
            start = max(start, rpass_done)

        # frame passes and capture
        if event in ('frame', 'frame_captured'):
            rpass_done = start + RPASS_TAIL
            final_done = rpass_done + FINAL_STEP
            prediction_done = final_done + PREDICTION_PASS
        if event == 'frame_captured':
            ring = [end for end in ring if end > rpass_done]
            if len(ring) >= RING_DEPTH:
                raise TimingError('frame ending at beat %d may find the snapshot ring full' % index)
            cov_free = max(cov_free, rpass_done) + COV_UPDATE
            ring.append(cov_free)

        # covariance commands
        if event in ('cov_clear', 'cov_control', 'cov_read'):
            queue = [end for end in queue if end > start]
            if len(queue) >= QUEUE_DEPTH:
                raise TimingError('covariance command at beat %d may find the queue full, add %d idle link cycles'
                                  % (index, link_cycles(queue[-QUEUE_DEPTH] - start)))
            begin = max(cov_free, start)
            if event == 'cov_clear':
                cov_free = begin + COV_CLEAR
            elif event == 'cov_control':
                cov_free = begin + 1
            else:
                begin = max(begin, reply_free)
                reply_free = begin + (COV_READ_BEATS + 1) * OUTPUT_SLOWDOWN
                cov_free = reply_free
            queue.append(cov_free)

        # STATUS only when quiet
        if event == 'status':
            quiet = max(final_done, prediction_done, cov_free, reply_free) + QUIET_MARGIN
            if start < quiet:
                raise TimingError('STATUS at beat %d may see work in flight, add %d idle link cycles'
                                  % (index, link_cycles(quiet - start)))
            reply_free = start + (STATUS_BEATS + 1) * OUTPUT_SLOWDOWN
            settle = start + STATUS_SETTLE

        decode = start
        decoded.append(decode)

    end = max(decode, final_done, prediction_done, cov_free, reply_free)
    return math.ceil(end)
