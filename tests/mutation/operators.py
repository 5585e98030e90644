import re

# the fixed list of fault operators, by file kind
OPERATORS = {
    "sv": [
        ("eq_to_ne", r" == ", " != "),
        ("ne_to_eq", r" != ", " == "),
        ("lt_to_ge", r" < ", " >= "),
        ("gt_to_le", r" > ", " <= "),
        ("and_to_or", r" && ", " || "),
        ("or_to_and", r" \|\| ", " && "),
        ("add_to_sub", r" \+ ", " - "),
        ("sub_to_add", r" - ", " + "),
        ("one_to_zero", r"1'b1", "1'b0"),
        ("zero_to_one", r"1'b0", "1'b1"),
    ],
    "pins": [
        ("lvds_to_lvcmos", r" LVDS ", " LVCMOS33 "),
        ("lvcmos_to_lvds", r" LVCMOS33 ", " LVDS "),
    ],
}


def kind_of(path):
    if path.endswith(".sv"):
        return "sv"
    if path.endswith("pins.txt"):
        return "pins"
    raise ValueError(f"no fault operators for {path}")


def applicable(path, line):
    text = line.split("//")[0] if kind_of(path) == "sv" else line.split("#")[0]
    if not text.strip() or text.lstrip().startswith(("//", "#", "localparam", "parameter", "input", "output")):
        return []
    return [name for name, pattern, _ in OPERATORS[kind_of(path)] if re.search(pattern, text)]


def apply(path, line, operator):
    for name, pattern, replacement in OPERATORS[kind_of(path)]:
        if name == operator:
            code, sep, comment = line.partition("//") if kind_of(path) == "sv" else (line, "", "")
            changed, count = re.subn(pattern, replacement, code, count=1)
            if count != 1:
                raise ValueError(f"operator {operator} does not apply to: {line.strip()}")
            return changed + sep + comment
    raise ValueError(f"unknown operator {operator}")
