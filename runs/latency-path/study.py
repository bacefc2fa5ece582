#!/usr/bin/env python3
"""Latency-path study of runs/latency-path.rst.

Builds a copy of the top-level bench of releases 1.0 and 1.3 with the sequences of study.sv and the event probe of
probe.sv, runs the cases below at fixed seeds and prints the figures that the run record quotes:

  trace    the latency run (100 frames) with the probe: input path, cycles from the core's take of the last slope beat
           to the last command beat's transfer (H - T), the gather's wait, and the path's edges for one frame
  rate     frames behind an idle block, slope beats evenly spaced
  grid     a frame cut short, then the next frame, against the same frame alone at the same phase of both clocks,
           over the cut frame's length k, the next frame's first slope beat s core cycles after the cut frame's last
           one and f core cycles after the header that cut it, at three link periods
  strict   the same pairs with every slope beat 24 link cycles (33 core cycles) apart, at the rated periods
  burst    a frame cut short whose own slope beats came early (back to back on the link, or evenly spaced less than
           32 core cycles apart), then the next frame with beats 24 link cycles apart, against 128 cycles plus the
           cut frame's shortfalls from 32 core cycles
  replies  frames every 2,400 cycles with STATUS and COV_READ packets between them
  slow     the bench's own runs at core and link periods above the rated ones

The bench compiler is $SIM_BENCH, as in tools/tools.mk. Every run must end in BENCH PASS and every figure must be
found, or the study stops with status 1.
"""

import argparse
import collections
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
CORE_PS = 909
GRID_LINKS = (1.25, 1.818, 2.424)
GRID_S = (32, 36, 40, 44, 48, 52, 56, 64)
GRID_F = (1, 4, 8, 12, 16, 20, 24, 32)
RATES = (("32 core cycles", 29088), ("24 link cycles", 30000), ("23 link cycles", 28750), ("31 core cycles", 28179),
         ("30 core cycles", 27270), ("28 core cycles", 25452), ("24 core cycles", 21816), ("16 core cycles", 14544),
         ("8 core cycles", 7272))
BURSTS = (("back to back", 1250), ("8 core cycles", 7272), ("16 core cycles", 14544), ("24 core cycles", 21816),
          ("28 core cycles", 25452), ("31 core cycles", 28179), ("23 link cycles", 28750), ("32 core cycles", 29088),
          ("24 link cycles", 30000))
SLOW = ("test=rules,period_ns=2.0,link_period_ns=5.0", "test=workload,period_ns=2.0,link_period_ns=5.0",
        "test=resets,period_ns=2.0,link_period_ns=5.0", "test=replies,period_ns=2.0,link_period_ns=1.25",
        "test=rules,period_ns=0.909,link_period_ns=5.0")


class StudyError(Exception):
    pass


def run(command, cwd=None, log=None):
    with open(log, "w") if log else open(os.devnull, "w") as out:
        result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise StudyError("%s failed with status %d%s" % (command[0], result.returncode, ", see " + log if log else ""))


def prepare(out, release):
    """Copy the release's RTL and bench, apply its patches and insert the study's sequences."""
    source = os.path.join(out, "source-" + release)
    shutil.rmtree(source, ignore_errors=True)
    os.makedirs(source)
    for folder in ("rtl", "model", "tb", "tests", "constraints"):
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(source, folder))
    if release == "1.3":
        patches = sorted(p for p in os.listdir(os.path.join(ROOT, "eco")) if p.endswith(".patch"))
        patches = [os.path.join(ROOT, "eco", p) for p in patches]
        saturation = os.path.join(ROOT, "eco", "saturation")
        patches += [os.path.join(saturation, p) for p in sorted(os.listdir(saturation)) if p.endswith(".patch")]
        for patch in patches:
            with open(patch) as text:
                result = subprocess.run(["patch", "-d", source, "-p1", "-s", "--no-backup-if-mismatch"], stdin=text)
            if result.returncode != 0:
                raise StudyError("patch %s does not apply" % patch)
    bench = os.path.join(source, "tb", "polc_tb.sv")
    text = open(bench).read()
    anchor_class = "  endclass\n"
    anchor_case = '      "xcheck": steps.test_xcheck();\n'
    if text.count(anchor_class) != 1 or text.count(anchor_case) != 1:
        raise StudyError("the bench of release %s lacks the places where the study's sequences go" % release)
    text = text.replace(anchor_class, open(os.path.join(HERE, "study.sv")).read() + "\n" + anchor_class)
    cases = "".join('      "study_%s": steps.test_study_%s();\n' % (n, n) for n in ("rate", "pair", "burst", "replies"))
    text = text.replace(anchor_case, anchor_case + cases)
    open(bench, "w").write(text)
    design = []
    for folder in ("rtl/common", "rtl/partition", "rtl/top", "tb/macros"):
        design += sorted(os.path.join(folder, f) for f in os.listdir(os.path.join(source, folder)) if f.endswith(".v"))
    compiler = os.environ.get("SIM_BENCH", "verilator --binary --timing").split()
    command = compiler + ["-j", "4", "-Wno-fatal", "--top-module", "polc_tb", "--Mdir", "obj", "-o", "polc_tb"]
    command += design + ["tb/polc_tb_pkg.sv", "tb/polc_tb.sv", os.path.join(HERE, "probe.sv")]
    run(command, cwd=source, log=os.path.join(out, "build-%s.log" % release))
    return os.path.join(source, "obj", "polc_tb")


def simulate(program, name, args, out):
    """One bench run; returns its log's lines, or raises unless it ends in BENCH PASS."""
    log = os.path.join(out, "logs", name + ".log")
    plusargs = ["+" + a for a in args.split(",")]
    if not any(a.startswith("+period_ns=") for a in plusargs):
        plusargs.append("+period_ns=0.909")
    run([program] + plusargs, cwd=os.path.dirname(os.path.dirname(program)), log=log)
    lines = open(log).read().splitlines()
    verdict = [l for l in lines if not l.startswith(("EV ", "EL ", "- ", "FIGURE ")) and l.strip()]
    if not verdict or verdict[-1] != "BENCH PASS" or any("BENCH FAIL" in l or l.startswith("%Error") for l in lines):
        raise StudyError("run %s did not pass, see %s" % (name, log))
    return lines


def study_lines(lines, kind):
    found = [l for l in lines if l.startswith("STUDY " + kind + " ")]
    if not found:
        raise StudyError("no STUDY %s line" % kind)
    return [dict(f.split("=", 1) for f in l.split()[2:]) for l in found]


def trace(lines):
    """Per frame: input path, H - T, the gather's wait and the total, from the probe's events."""
    events = []
    accepts = []
    for line in lines:
        part = line.split()
        if line.startswith("EV "):
            events.append((int(part[1]), float(part[2]), " ".join(part[3:])))
        elif line.startswith("EL ") and part[2] == "link_accept" and part[3] == "type=0":
            accepts.append(float(part[1]))
    frames = []
    for i, (edge, time, what) in enumerate(events):
        if what != "take_slope beat=31":
            continue
        link = max(a for a in accepts if a < time)
        later = events[i:]
        pol = next(e for e, _, w in later if w == "pol_valid" and e > edge)
        first = next(e for e, _, w in later if w == "send_slope idx=248")
        last_beat = next(e for e, _, w in later if w == "command_beat last=1")
        transfer = next((e, t) for e, t, w in later if w.startswith("cmd_xfer type=0") and e > last_beat)
        frames.append({"edge": edge, "input": (time - link) * 1000 / CORE_PS, "wait": first - pol,
                       "h_t": transfer[0] - edge, "total": (transfer[1] - link) * 1000 / CORE_PS, "events": later})
    if not frames:
        raise StudyError("the trace holds no frame")
    return frames


def header_takes(lines):
    """For each frame cut by a header: cycles from the header's arrival at the buffer's head to its take, and from
    the broadcast of the cut frame's last slope to the take."""
    events = [(int(l.split()[1]), " ".join(l.split()[3:])) for l in lines if l.startswith("EV ")]
    found = []
    for i, (edge, what) in enumerate(events):
        if what != "frame_abandon":
            continue
        j = next(j for j in range(i, len(events)) if events[j][1] == "take_header op=1")
        take = events[j][0]
        sends = [e for e, w in events[:j] if w.startswith("send_slope")]
        found.append((take - (edge - 1), take - max(sends)))
    if not found:
        raise StudyError("no frame cut short in the grid's logs")
    return found


def bursts(lines):
    """Per case of test=study_burst: the latency, the cut frame's beats, their shortfalls from 32 core cycles, and the
    next frame's first slope beat after the cut frame's last one (s) and after the header that cut it (f), from the
    link handshakes of the probe."""
    accepts = []
    for line in lines:
        part = line.split()
        if line.startswith("EL ") and part[2] == "link_accept":
            accepts.append((float(part[1]) * 1000, int(part[3].split("=")[1])))
    cases = []
    rows = study_lines(lines, "burst")
    for i, row in enumerate(rows):
        t0 = int(row["t0"])
        end = int(rows[i + 1]["t0"]) if i + 1 < len(rows) else float("inf")
        case = [(t, kind) for t, kind in accepts if t0 <= t < end]
        heads = [t for t, kind in case if kind == 1]
        if len(heads) != 2:
            raise StudyError("burst case at t0=%d: %d headers taken, not 2" % (t0, len(heads)))
        cut = [t for t, kind in case if kind == 0 and t < heads[1]]
        new = [t for t, kind in case if kind == 0 and t > heads[1]]
        if len(cut) != int(row["k"]) or len(new) != 32:
            raise StudyError("burst case at t0=%d: %d and %d slope beats taken" % (t0, len(cut), len(new)))
        gaps = [(b - a) / CORE_PS for a, b in zip(cut, cut[1:])]
        cases.append({"k": int(row["k"]), "latency": int(row["latency"]),
                      "shortfall": sum(max(0.0, 32 - g) for g in gaps), "gap_min": min(gaps) if gaps else None,
                      "s": (new[0] - cut[-1]) / CORE_PS, "f": (new[0] - heads[1]) / CORE_PS})
    return cases


def path_edges(frame):
    """Edges of one frame's path, relative to the core's take of its last slope beat."""
    t = frame["edge"]
    names = (("pol_valid", "POL register of the last beat's first slope seen"),
             ("send_slope idx=248", "gather sends the last beat's first slope"),
             ("issue 992", "R pass: first issue of the last eight slopes"),
             ("issue 1023", "R pass: last issue"),
             ("rpass_done", "pass end seen by the sequencer"),
             ("final_start", "final start, first drain release"),
             ("command_beat last=1", "last command beat into the output register"))
    rows = []
    for key, text in names:
        edge = next(e for e, _, w in frame["events"] if (w == key or w.startswith(key + " ")) and e > t)
        rows.append((edge - t, text))
    last_beat = rows[-1][0] + t
    sums = [e for e, _, w in frame["events"] if w == "sum_valid" and t < e < last_beat]
    rows.insert(-1, (max(sums) - t, "last sum pair seen by the integrator"))
    transfer = next(e for e, _, w in frame["events"] if w.startswith("cmd_xfer type=0") and e >= t + frame["h_t"])
    rows.append((transfer - t, "last command beat transferred"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "latency-path"))
    parser.add_argument("--jobs", type=int, default=12)
    options = parser.parse_args()
    out = options.out
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)
    report = []

    def say(text=""):
        report.append(text)
        print(text, flush=True)

    programs = {release: prepare(out, release) for release in ("1.0", "1.3")}
    p13 = programs["1.3"]

    jobs = [("trace-1.3", p13, "test=latency,frames=100"), ("trace-1.0", programs["1.0"], "test=latency,frames=100")]
    jobs += [("rate-%d" % ps, p13, "test=study_rate,spacing_ps=%d" % ps) for _, ps in RATES]
    for link in GRID_LINKS:
        for s in GRID_S:
            for f in GRID_F:
                if f <= s:
                    h = s - f
                    jobs.append(("grid-%s-%d-%d" % (link, s, f), p13, "test=study_pair,hmin=%d,hmax=%d,s_ps=%d,"
                                 "link_period_ns=%s" % (h, h, s * CORE_PS, link)))
    jobs.append(("strict", p13, "test=study_pair,hmin=0,hmax=32,spacing_ps=30000,s_ps=30000"))
    jobs.append(("burst-1.3", p13, "test=study_burst,kmin=1,kmax=31,phases=8,burst_ps=1250"))
    jobs.append(("burst-1.0", programs["1.0"], "test=study_burst,kmin=1,kmax=31,phases=8,burst_ps=1250"))
    jobs += [("burst-%d" % ps, p13, "test=study_burst,kmin=1,kmax=31,phases=4,burst_ps=%d,head_gap=48" % ps)
             for _, ps in BURSTS[1:]]
    jobs.append(("replies", p13, "test=study_replies"))
    jobs += [("slow-" + a.replace(",", "-").replace("=", "_"), p13, a) for a in SLOW]

    logs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {pool.submit(simulate, program, name, args, out): name for name, program, args in jobs}
        for future in concurrent.futures.as_completed(futures):
            logs[futures[future]] = future.result()

    for release in ("1.3", "1.0"):
        frames = trace(logs["trace-" + release])
        say("trace, release %s, latency run of 100 frames at 909 / 1,250 ps" % release)
        table = collections.Counter((f["wait"], f["h_t"]) for f in frames)
        for (wait, h_t), count in sorted(table.items()):
            group = [f for f in frames if f["wait"] == wait and f["h_t"] == h_t]
            say("  gather wait %d  H-T %d  input %.2f to %.2f  total %.2f to %.2f  frames %d" % (
                wait, h_t, min(f["input"] for f in group), max(f["input"] for f in group),
                min(f["total"] for f in group), max(f["total"] for f in group), count))
        figure = [l for l in logs["trace-" + release] if l.startswith("FIGURE latency_cycles")]
        say("  %s" % (figure[0] if figure else "no FIGURE latency_cycles"))
        if not figure:
            raise StudyError("no latency figure in the trace of release " + release)
        plain = next(f for f in frames if f["wait"] == 0 and f["h_t"] == 109)
        say("  edges after the take, frame with no wait (take at edge %d):" % plain["edge"])
        for offset, text in path_edges(plain):
            say("    +%3d  %s" % (offset, text))

    say()
    say("rate, frames behind an idle block, four frames each")
    for text, ps in RATES:
        latency = [int(r["latency"]) for r in study_lines(logs["rate-%d" % ps], "rate")]
        say("  beats every %-15s (%5d ps): latency %s" % (text, ps, " ".join(str(l) for l in latency)))

    say()
    for link in GRID_LINKS:
        say("grid, link %s ns: latest latency behind the cut (most added over the same frame alone), k 1 to 31" % link)
        say("  " + " " * 6 + "".join("%11s" % ("f=%d" % f) for f in GRID_F))
        alone = []
        for s in GRID_S:
            cells = []
            for f in GRID_F:
                if f > s:
                    cells.append("%11s" % "-")
                    continue
                rows = study_lines(logs["grid-%s-%d-%d" % (link, s, f)], "pair")
                cut = [int(r["cut"]) for r in rows]
                added = [int(r["cut"]) - int(r["alone"]) for r in rows]
                alone += [int(r["alone"]) for r in rows]
                cells.append("%11s" % ("%d (%+d)" % (max(cut), max(added))))
            say("  s=%-4d" % s + "".join(cells))
        say("  frames alone: latency %d to %d" % (min(alone), max(alone)))

    say()
    takes = []
    for name in logs:
        if name.startswith("grid-"):
            takes += header_takes(logs[name])
    exact = sum(1 for head, sent in takes if head >= 10 and sent >= 9 and (head == 10 or sent == 9))
    say("header behind a frame cut short, %d cases: taken %d to %d cycles after reaching the buffer's head and %d to %d "
        "cycles after the cut frame's last slope was broadcast; at exactly 10 after the head or 9 after that slope, "
        "whichever is later, in %d" % (len(takes), min(h for h, _ in takes), max(h for h, _ in takes),
                                       min(b for _, b in takes), max(b for _, b in takes), exact))
    rows = study_lines(logs["strict"], "pair")
    say("strict, beats 24 link cycles apart at 909 / 1,250 ps, k 1 to 31, h 0 to 32: behind the cut %d to %d, "
        "alone %d to %d, most added %+d" % (min(int(r["cut"]) for r in rows), max(int(r["cut"]) for r in rows),
                                            min(int(r["alone"]) for r in rows), max(int(r["alone"]) for r in rows),
                                            max(int(r["cut"]) - int(r["alone"]) for r in rows)))
    say()
    sets = [("burst-1.3", "1.3", "back to back", 1250), ("burst-1.0", "1.0", "back to back", 1250)]
    sets += [("burst-%d" % ps, "1.3", text, ps) for text, ps in BURSTS[1:]]
    found = {name: bursts(logs[name]) for name, _, _, _ in sets}
    say("burst, a frame cut after k slope beats (k 1 to 31), the next frame's beats 24 link cycles apart; s and f of "
        "its first slope beat; latency within 128 plus the cut frame's shortfalls from 32 core cycles, and the least "
        "margin:")
    for name, release, text, ps in sets:
        cases = found[name]
        say("  release %s, cut frame's beats %-15s (%5d ps): %3d cases, latency %3d to %3d, s %5.1f to %5.1f, "
            "f %.1f to %.1f, within %d, margin %.1f" % (
                release, text, ps, len(cases), min(c["latency"] for c in cases), max(c["latency"] for c in cases),
                min(c["s"] for c in cases), max(c["s"] for c in cases), min(c["f"] for c in cases),
                max(c["f"] for c in cases), sum(1 for c in cases if c["latency"] <= 128 + c["shortfall"]),
                min(128 + c["shortfall"] - c["latency"] for c in cases)))
    for name, release, text, ps in sets:
        say("burst by k, release %s, cut frame's beats %s (%d ps):" % (release, text, ps))
        cases = found[name]
        for k in sorted(set(c["k"] for c in cases)):
            group = [c for c in cases if c["k"] == k]
            gaps = [c["gap_min"] for c in group if c["gap_min"] is not None]
            say("  k=%-2d latency %3d to %3d  shortfalls %5.1f to %5.1f  closest beats %s  margin %.1f" % (
                k, min(c["latency"] for c in group), max(c["latency"] for c in group),
                min(c["shortfall"] for c in group), max(c["shortfall"] for c in group),
                "%4.1f" % min(gaps) if gaps else "   -", min(128 + c["shortfall"] - c["latency"] for c in group)))
    say()
    rows = study_lines(logs["replies"], "replies")
    statuses = sum(1 for l in logs["replies"] if l.startswith("EV ") and l.endswith("take_header op=9"))
    reads = sum(1 for l in logs["replies"] if l.startswith("EV ") and l.endswith("take_header op=8"))
    say("replies, %d frames with %d STATUS and %d COV_READ packets taken: latency %d to %d" % (
        len(rows), statuses, reads, min(int(r["latency"]) for r in rows), max(int(r["latency"]) for r in rows)))
    for args in SLOW:
        say("slow, %s: BENCH PASS" % args)

    with open(os.path.join(out, "report.txt"), "w") as text:
        text.write("\n".join(report) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (StudyError, StopIteration, ValueError, KeyError) as error:
        print("latency-path study: FAIL: %s" % (error or type(error).__name__), file=sys.stderr)
        sys.exit(1)
