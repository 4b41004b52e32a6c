"""Pass and fail counts of a check script"""

passed = 0
failed = 0


def check(ok, message):
    global passed, failed
    print(("ok:   " if ok else "FAIL: ") + message, flush=True)
    if ok:
        passed += 1
    else:
        failed += 1


def finish():
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1
