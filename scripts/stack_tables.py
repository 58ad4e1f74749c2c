import math
import os


class InputError(Exception):
    pass


def number(text, path, line_number, least=None):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}:{line_number}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{path}:{line_number}: '{text}' is not a finite number")
    if least is not None and value < least:
        raise InputError(f"{path}:{line_number}: '{text}' is below {least:g}")
    return value


# The lines of a table, without the empty one after the last newline.
def table_lines(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    return lines


def percentile(ordered, share):
    position = share / 100.0 * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)
