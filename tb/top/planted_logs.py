#!/usr/bin/env python3
"""Planted faults in the logs of finished top-level cases"""

import argparse
import importlib.util
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT))
spec = importlib.util.spec_from_file_location("top_run", ROOT / "tb" / "top" / "run.py")
runner = importlib.util.module_from_spec(spec)
spec.loader.exec_module(runner)
NEEDED = ["restore_bit_off", "reset_eth_fifo", "reset_sensor", "sensor_reset", "domain_resets"]


class Quiet(runner.Tally):
    def check(self, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


def main(argv=None):
    parser = argparse.ArgumentParser(description="Plant faults in the logs of finished top-level cases and check "
                                                 "that the runner's loss rules catch each")
    parser.add_argument("--cases", default=str(runner.BUILD / "cases"), help="folder of the finished cases")
    options = parser.parse_args(argv)
    cases = Path(options.cases)
    tally = runner.Tally()
    # every case that the plants use must have run to its end
    missing = [name for name in NEEDED if not (cases / name / "received.txt").is_file()
               or "\nE " not in (cases / name / "received.txt").read_text()]
    if not tally.check(not missing, f"finished runs of {', '.join(NEEDED)} in {cases} ({missing} missing)"):
        print(f"{tally.passed} passed, {tally.failed} failed")
        return 1
    scratch = cases / "planted"
    scratch.mkdir(exist_ok=True)

    def load(name, edit=None):
        text = (cases / name / "received.txt").read_text()
        path = scratch / f"{name}.txt"
        path.write_text(edit(text) if edit else text)
        return runner.parse_received(path)

    def settings(name):
        return json.loads((ROOT / "tests" / "cases" / "top" / f"{name}.json").read_text())["spec"]

    def nominal(name):
        return runner.json_committed(cases / name / "stim" / "committed.txt")

    def without(prefix):
        return lambda text: "\n".join(line for line in text.splitlines() if not line.startswith(prefix)) + "\n"

    def decided(label, result, want):
        fits, how = result
        tally.check(bool(fits) == want, f"{label}: {'map found' if fits else 'no map'} ({how})")

    def caught(label, check):
        quiet = Quiet()
        saved, runner.say = runner.say, lambda text: None
        try:
            check(quiet)
        finally:
            runner.say = saved
        tally.check(quiet.failed > 0, f"{label}: {quiet.failed} runner checks failed")

    # restore one bit off
    print("== restore_bit_off", flush=True)
    name = "restore_bit_off"
    decided("logged run", runner.restore_map(load(name), nominal(name), settings(name)), True)
    decided("no lane moved", runner.restore_map(load(name, without("M lane_moved")), nominal(name),
                                                settings(name)), False)
    reading = next(line for line in (cases / name / "received.txt").read_text().splitlines()
                   if line.startswith("M realign "))
    count, lanes, scans, when = reading.split()[2:]
    wrong_lane = f"M realign {count} {int(lanes) | 4} {scans} {when}"
    scanned = f"M realign {count} {lanes} {int(scans) + 1} {when}"
    caught("a second lane realigned", lambda t: runner.check_realign(
        {"lanes": 8}, t, load(name, lambda text: text.replace(reading, wrong_lane)), name))
    caught("an eye scan", lambda t: runner.check_realign(
        {"lanes": 8}, t, load(name, lambda text: text.replace(reading, scanned)), name))

    # sensor resets
    for name in ("reset_sensor", "sensor_reset"):
        print(f"== {name}", flush=True)
        run = load(name)
        decided("logged run", runner.sensor_loss_map(run, nominal(name), settings(name)), True)
        lifted = runner.last_mark_time(run, "lifted", "sensor")
        aligned = min(int(mark[1]) for mark in run["marks"] if mark[0] == "aligned" and int(mark[1]) > lifted)
        later = aligned + runner.frame_period(run)
        decided("aligned one frame later", runner.sensor_loss_map(
            load(name, lambda text: text.replace(f"M aligned {aligned}\n", f"M aligned {later}\n")),
            nominal(name), settings(name)), False)
        close = next(int(mark[-1]) for mark in run["marks"] if mark[:2] == ["close", "sensor"])
        last = max(int(mark[2]) for mark in run["marks"] if mark[:2] == ["end_out", "1"] and int(mark[2]) < close)
        decided("last frame end out of pixel queue 1 unlogged", runner.sensor_loss_map(
            load(name, lambda text: text.replace(f"M end_out 1 {last}\n", "")), nominal(name), settings(name)),
            False)

    # a start of the cut frame that slice 1 lost and slice 0 brings after slice 1's next start
    name = "sensor_reset"
    run = load(name)
    origin = run["frames"][max(n for n, (start, _) in run["frames"].items() if start < close)][0]
    cut_starts = sorted((mark for mark in run["marks"] if mark[0] == "start_in" and int(mark[3]) >= origin),
                        key=lambda mark: int(mark[3]))
    first = cut_starts[0]
    copy = next(mark for mark in cut_starts if mark[1] != first[1] and mark[2] == first[2])
    following = next(mark for mark in cut_starts if mark[1] == copy[1] and mark[2] != copy[2])

    def late_start(text):
        text = text.replace("M " + " ".join(copy) + "\n", "")
        return text.replace("M " + " ".join(first) + "\n",
                            f"M start_in {first[1]} {first[2]} {int(following[3]) + 1}\n")

    decided(f"slice {copy[1]} lost start {copy[2]}, slice {first[1]} brings it late",
            runner.sensor_loss_map(load(name, late_start), nominal(name), settings(name)), False)

    # sdram reset of domain_resets
    print("== domain_resets", flush=True)
    name = "domain_resets"
    run = load(name)
    decided("logged run", runner.derived_reset_map(run, nominal(name), settings(name)), True)
    lifted = runner.mark_time(run, "lifted", "sdram")
    swept = min(int(mark[1]) for mark in run["marks"] if mark[0] == "swept" and int(mark[1]) > lifted)
    start = min((mark for mark in run["marks"] if mark[0] == "start_in" and mark[1] == "1" and int(mark[3]) > swept),
                key=lambda mark: int(mark[3]))
    decided("first start of slice 1 after the sweep unlogged", runner.derived_reset_map(
        load(name, lambda text: text.replace("M " + " ".join(start) + "\n", "")), nominal(name), settings(name)),
        False)
    decided("sweep end one ctrl cycle late", runner.derived_reset_map(
        load(name, lambda text: text.replace(f"M swept {swept}\n", f"M swept {swept + runner.CTRL_PS}\n")),
        nominal(name), settings(name)), False)
    decided("sweep end unlogged", runner.derived_reset_map(
        load(name, without("M swept")), nominal(name), settings(name)), False)

    # eth reset with records in the FIFOs
    print("== reset_eth_fifo", flush=True)
    name = "reset_eth_fifo"
    run = load(name)
    close = next(int(mark[-1]) for mark in run["marks"] if mark[:2] == ["close", "eth"])
    asserted, lifted = runner.mark_time(run, "asserted", "eth"), runner.mark_time(run, "lifted", "eth")
    quiet = Quiet()
    runner.eth_reset_losses(quiet, run, [], name, 16)
    tally.check(quiet.failed == 0, f"logged run: {quiet.passed} runner checks passed, {quiet.failed} failed")
    late = next(word for when, word in run["pushed"] if when >= close)
    popped = {word for when, word in run["popped"] if when < asserted}
    held = next(word for when, word in run["pushed"] if when < close and word not in popped)
    caught("a record written after the close missing", lambda t: runner.eth_reset_losses(
        t, load(name, lambda text: "\n".join(line for line in text.splitlines() if not (
            line.startswith("R ") and int(line.split()[4], 16) == late)) + "\n"), [], name, 16))
    caught("a record from a FIFO arrives", lambda t: runner.eth_reset_losses(
        t, load(name, lambda text: text.replace("\nE ", f"\nR 0 0 {lifted - 1} {held:032x}\nE ")), [], name, 16))
    caught("more records wanted in the FIFOs than held", lambda t: runner.eth_reset_losses(t, run, [], name, 10_000))

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 0 if tally.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
