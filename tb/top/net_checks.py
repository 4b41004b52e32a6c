"""Runner checks of the network receive cases: trace and records around a
pause, and trace flags on an overloaded link"""

QUANTUM_PS = 512_000

# Trace FIFO, its read queue and slice, and the packetizer's trace ring, in
# words: at least 2,052 and at most 2,054 (network chapter, Pause reach)
TRACE_ROOM_LEAST = 2052
TRACE_ROOM_MOST = 2054

KINDS = ("records_kept", "trace_whole", "trace_loss", "pause_trace", "abandoned")


def median_period(run):
    frames = run["frames"]
    steps = sorted(frames[n + 1][0] - frames[n][0] for n in frames if n + 1 in frames)
    return steps[len(steps) // 2] if steps else run["period_ps"]


def trace_frames(run):
    """Trace datagrams by stimulus frame, parts in order of arrival."""
    frames = {}
    for entry in run["trace"]:
        frames.setdefault(entry["stimulus"], []).append(entry)
    return frames


def is_whole(entries, selected):
    return (sum(entry["items"] for entry in entries) == selected
            and all(entry["flags"] == 0 for entry in entries))


def last_mark(run, kind):
    found = [mark for mark in run["marks"] if mark[0] == kind]
    return found[-1] if found else None


def check(kind, spec_check, tally, run, spec, name, say):
    if kind == "records_kept":
        records_kept(tally, run, name)
    elif kind == "trace_whole":
        trace_whole(spec_check, tally, run, spec, name)
    elif kind == "trace_loss":
        trace_loss(spec_check, tally, run, name, say)
    elif kind == "pause_trace":
        pause_trace(spec_check, tally, run, name, say)
    elif kind == "abandoned":
        abandoned(tally, run, name)
    else:
        tally.check(False, f"{name}: unknown network check {kind}")


def records_kept(tally, run, name):
    """No record that a lane made is discarded: each lane's running index has
    no gap and no record datagram carries flag bit 0."""
    flagged = [mark for mark in run["marks"] if mark[0] == "records_lost"]
    for lane in (0, 1):
        indices = sorted(record["index"] for record in run["records"] if record["lane"] == lane)
        tally.check(bool(indices) and indices == list(range(len(indices))),
                    f"{name}: lane {lane} record indices 0..{len(indices) - 1} each once")
    tally.check(not flagged, f"{name}: {len(flagged)} record datagrams with flag bit 0 (records lost)")


def trace_whole(spec_check, tally, run, spec, name):
    """Every frame from the first traced one arrives whole, with no flag."""
    selected = spec_check["trace_wells"]
    frames = trace_frames(run)
    if not tally.check(bool(frames), f"{name}: trace datagrams received"):
        return
    sent = [n for n in sorted(run["frames"]) if n >= min(frames)]
    broken = [n for n in sent if n not in frames or not is_whole(frames[n], selected)]
    tally.check(not broken, f"{name}: {len(sent) - len(broken)} of {len(sent)} frames traced whole with "
                            f"{selected} samples and no flag (first broken {broken[:4]})")


def trace_counts(run):
    mark = last_mark(run, "trace_counts")
    return tuple(int(value) for value in mark[1:4]) if mark else None


def trace_loss(spec_check, tally, run, name, say):
    """Trace cut or skipped by a link that records and trace together
    over-subscribe. Bit 0 comes only with bit 2 on a short frame, and the
    frames cut and skipped equal trace registers 0x0403 and 0x0402."""
    selected = spec_check["trace_wells"]
    frames = trace_frames(run)
    counts = trace_counts(run)
    if not tally.check(bool(frames) and counts is not None, f"{name}: trace datagrams and trace counters read"):
        return
    seen, skipped, cut_count = counts
    cut = sorted(n for n, entries in frames.items() if entries[-1]["flags"] & 1)
    wrong = [n for n in cut if sum(entry["items"] for entry in frames[n]) >= selected
             or not frames[n][-1]["flags"] & 4]
    sent = [n for n in sorted(run["frames"]) if n >= min(frames)]
    missing = [n for n in sent if n not in frames]
    say(f"{name}: trace cut in frames {cut[:12]}{' ..' if len(cut) > 12 else ''}, skipped {missing[:12]}"
        f"{' ..' if len(missing) > 12 else ''}")
    tally.check(len(cut) >= spec_check.get("least_cut", 1) and not wrong,
                f"{name}: flag bit 0 raised by the link on {len(cut)} frames, {len(wrong)} of them whole or "
                f"without bit 2")
    tally.check(skipped == len(missing) and cut_count == len(cut),
                f"{name}: {len(missing)} frames without a datagram, {skipped} counted skipped; {len(cut)} with bit 0, "
                f"{cut_count} counted cut; {seen} frames seen")


def pause_trace(spec_check, tally, run, name, say):
    """Trace around one long pause, by the rules of the specification (Pause
    reach, Trace) with the bench's selection. With n wells selected a frame
    fills n + 1 places. At the start t0 at most one frame waits, so the frames
    that end within W periods of t0 are whole, W = floor(2,052 / (n + 1)) - 1.
    No more than floor(2,054 / (n + 1)) + 1 frames can start to fill the
    buffers after t0, so a frame that starts K = floor(2,054 / (n + 1)) + 2
    periods after t0 and ends before the pause does is skipped whole. At most
    one frame is cut while the link is paused."""
    selected = spec_check["trace_wells"]
    pauses = [mark for mark in run["marks"] if mark[0] == "pause" and mark[2] == "1"]
    frames = trace_frames(run)
    counts = trace_counts(run)
    if not tally.check(len(pauses) == 1 and bool(frames) and counts is not None,
                       f"{name}: one honoured pause ({len(pauses)}), trace datagrams and trace counters in the log"):
        return
    quanta, sent_end = int(pauses[0][1]), int(pauses[0][3])
    period = median_period(run)

    # pause_active rises within a quantum of the end of the PAUSE frame and
    # falls after the timer's quanta, within one more
    t0_early, t0_late = sent_end, sent_end + QUANTUM_PS
    t1_early, t1_late = sent_end + (quanta - 1) * QUANTUM_PS, sent_end + (quanta + 1) * QUANTUM_PS
    whole_periods = TRACE_ROOM_LEAST // (selected + 1) - 1
    skip_periods = TRACE_ROOM_MOST // (selected + 1) + 2
    say(f"{name}: pause from {t0_early / 1e6:.1f} us to {t1_late / 1e6:.1f} us, {quanta} quanta, "
        f"{(t1_early - t0_late) / period:.1f} frame periods; whole up to {whole_periods} periods after it "
        f"starts, skipped from {skip_periods}")

    first = min(frames)
    sent = [n for n in sorted(run["frames"]) if n >= first]
    start = {n: run["frames"][n][0] for n in sent}
    end = {n: run["frames"][n][1] for n in sent}

    early = [n for n in sent if end[n] < t0_early + whole_periods * period]
    lost_early = [n for n in early if n not in frames or not is_whole(frames[n], selected)]
    tally.check(bool(early) and not lost_early,
                f"{name}: {len(early)} frames that end within {whole_periods} periods of the pause start whole "
                f"(broken {lost_early[:4]})")

    inside = [n for n in sent if start[n] > t0_late + skip_periods * period and end[n] < t1_early]
    kept = [n for n in inside if n in frames]
    tally.check(bool(inside) and not kept,
                f"{name}: {len(inside)} frames inside the pause skipped whole (with a datagram {kept[:4]})")

    seen, skipped, cut_count = counts
    cut = sorted(n for n, entries in frames.items() if entries[-1]["flags"] & 1)
    bad_cut = [n for n in cut if sum(entry["items"] for entry in frames[n]) >= selected
               or not frames[n][-1]["flags"] & 4]
    cut_paused = [n for n in cut if start[n] < t1_early]
    missing = [n for n in sent if n not in frames]
    tally.check(not bad_cut and len(cut_paused) <= 1 and cut_count == len(cut) and skipped == len(missing),
                f"{name}: cut frames {cut[:6]} ({len(cut_paused)} while paused, {cut_count} counted, "
                f"{len(bad_cut)} whole or without bit 2); {len(missing)} frames without a datagram, {skipped} "
                f"counted skipped")

    # The bench gives no bound of its own for the backlog after the pause.
    # Trace must come back whole, and the time it took is printed.
    broken = [n for n in sent if n not in frames or not is_whole(frames[n], selected)]
    lost_before = [n for n in broken if end[n] < t0_early]
    after = [n for n in sent if not broken or n > broken[-1]]
    tally.check(not lost_before and len(after) >= 10,
                f"{name}: trace whole again from frame {after[0] if after else None}, "
                f"{((start[after[0]] - t1_late) / period) if after else float('nan'):.1f} periods after the pause, "
                f"{len(after)} whole frames to the end; {len(lost_before)} lost before it")


def abandoned(tally, run, name):
    """Corner-turn register 0x0008 counts the blocks that show the overrun bit."""
    mark = last_mark(run, "abandoned")
    statuses = [entry["words"][1] >> 9 & 1 if len(entry["words"]) > 1 else 0 for entry in run["status"]]
    if not tally.check(mark is not None, f"{name}: corner-turn register 0x0008 read"):
        return
    tally.check(int(mark[1]) == sum(statuses) and sum(statuses) > 0,
                f"{name}: {mark[1]} blocks abandoned in register 0x0008, {sum(statuses)} status datagrams with "
                f"the overrun bit")
