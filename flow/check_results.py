# ----------------------------------------------------------------------------
# check_results.py
# Result lines of the views' read-back checks
# ----------------------------------------------------------------------------

# Each check adds a line 'pass' or 'FAIL' with its item and detail; the file
# ends with '<name> PASS' or '<name> FAIL', and the script's exit status is
# 1 when any line failed. An uncaught exception is a failed line of its own,
# so a crash is never a pass.

import sys
import traceback


class Results:
    def __init__(self, name, out):
        self.name = name
        self.out = out
        self.lines = []
        sys.excepthook = self.crashed

    def result(self, ok, item, detail):
        self.lines.append(f"{'pass' if ok else 'FAIL':<6} {item:<34} {detail}")

    def finish(self):
        failed = sum(line.startswith("FAIL") for line in self.lines)
        with open(self.out, "w") as stream:
            stream.write("\n".join(self.lines) + "\n")
            stream.write(f"{self.name} {'FAIL' if failed else 'PASS'}\n")
        sys.exit(1 if failed else 0)

    def crashed(self, kind, value, trace):
        traceback.print_exception(kind, value, trace)
        self.result(False, "session", f"stopped by {kind.__name__}: {value}")
        self.finish()


def first(items, count=5):
    """The first items in order, and how many more"""
    items = sorted(items)
    shown = ", ".join(items[:count])
    return shown + (f" ... {len(items) - count} more" if len(items) > count else "")
