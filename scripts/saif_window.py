import re
import sys
from itertools import zip_longest

FIELD = re.compile(r"\((DURATION|T0|T1|TZ|TX|TB|TC|IG) (\d+)\)")
STATES = ("T0", "T1", "TZ", "TX")


def fail(message):
    print(f"saif_window: {message}", file=sys.stderr)
    sys.exit(1)


# Both files come from one binary and one seed, so they hold the same lines in the same order and differ
# only in their counts. The window's counts are those at its close less those at its opening.
def main(opened, closed, output):
    duration = None
    nets = 0
    with open(opened) as first, open(closed) as second, open(output, "w") as result:
        for number, (early, late) in enumerate(zip_longest(first, second), start=1):
            if early is None or late is None:
                fail("the files differ in length")
            early_fields = FIELD.findall(early)
            late_fields = FIELD.findall(late)
            if FIELD.sub("", early) != FIELD.sub("", late) or [k for k, _ in early_fields] != [k for k, _ in late_fields]:
                fail(f"line {number} differs in more than its counts:\n  {early.strip()}\n  {late.strip()}")
            if not late_fields:
                result.write(late)
                continue

            counts = {}
            for (key, before), (_, after) in zip(early_fields, late_fields):
                difference = int(after) - int(before)
                if difference < 0:
                    fail(f"line {number}: {key} falls from {before} to {after}")
                counts[key] = difference

            if "DURATION" in counts:
                duration = counts["DURATION"]
                if duration <= 0:
                    fail("the window has no duration")
            elif "T0" in counts:
                if duration is None:
                    fail(f"line {number}: a net comes before the duration")
                if sum(counts.get(state, 0) for state in STATES) != duration:
                    fail(f"line {number}: the states of a net do not add up to the window's duration")
                nets += 1

            result.write(FIELD.sub(lambda match: f"({match.group(1)} {counts[match.group(1)]})", late))
    if duration is None or nets == 0:
        fail("no duration or no nets found")
    print(f"saif_window: {nets} nets over {duration} time units")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        fail("usage: saif_window.py OPENED.saif CLOSED.saif WINDOW.saif")
    main(*sys.argv[1:])
