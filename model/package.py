"""Integer parameters of the RTL package, read from rtl/xtc_pkg.sv."""

import os
import re

PACKAGE_PATH = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                            "rtl", "xtc_pkg.sv")

LOCALPARAM = re.compile(r"^\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);", re.MULTILINE)
TERNARY = re.compile(r"^\((.+)\)\s*\?\s*(.+?)\s*:\s*(.+)$")
ALLOWED = re.compile(r"^[\w\s()+\-*/=<>!?:]+$")


class PackageError(RuntimeError):
    pass


def evaluate(expression, names):
    """Integer value of a localparam expression: arithmetic, comparison and one ?: level."""
    expression = expression.strip()
    if not ALLOWED.match(expression):
        raise PackageError(f"cannot evaluate '{expression}'")
    ternary = TERNARY.match(expression)
    if ternary:
        condition, chosen, other = ternary.groups()
        return evaluate(chosen if evaluate(condition, names) else other, names)

    # SystemVerilog integer division truncates, and every operand here is positive
    python = expression.replace("/", "//")
    for word in re.findall(r"[A-Za-z_]\w*", python):
        if word not in names:
            raise PackageError(f"'{word}' in '{expression}' is not an earlier localparam int")
    return int(eval(python, {"__builtins__": {}}, dict(names)))


def parameters(text):
    """Every `localparam int NAME = EXPR;` of the package text, in order."""
    names = {}
    for name, expression in LOCALPARAM.findall(text):
        names[name] = evaluate(expression, names)
    return names


def load(path=PACKAGE_PATH, required=("TONES", "MIN_GAP", "TRACE_WORDS", "SHOT_VECTORS")):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise PackageError(f"cannot read the RTL package {path}: {error}") from error
    names = parameters(text)
    missing = [name for name in required if name not in names]
    if missing:
        raise PackageError(f"{path} has no 'localparam int' line for {', '.join(missing)}")
    return names


VALUES = load()
