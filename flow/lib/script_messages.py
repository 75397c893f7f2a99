# ----------------------------------------------------------------------------
# script_messages.py
# Messages and crash handling of the flow's OpenROAD Python scripts
# ----------------------------------------------------------------------------

# A script stops with exit status 1 on an error message or on any uncaught
# exception, so that make stops the stage: a crash is never a pass.

import sys
import traceback


def stop_on_crash(message):
    """Print the trace and the message, with {kind} and {value} filled in, and exit 1"""
    def crashed(kind, value, trace):
        traceback.print_exception(kind, value, trace)
        print(message.format(kind=kind.__name__, value=value), flush=True)
        sys.exit(1)
    sys.excepthook = crashed


def fail(number, text):
    print(f"[ERROR FLW-{number:04d}] {text}", flush=True)
    sys.exit(1)


def info(number, text):
    print(f"[INFO FLW-{number:04d}] {text}", flush=True)
