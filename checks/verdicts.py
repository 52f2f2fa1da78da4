failures = 0


def verdict(item, ok, text):
    global failures
    print(f"{item:<12} {'pass' if ok else 'FAIL'}  {text}")
    if not ok:
        failures += 1


class CannotRun(Exception):
    pass
