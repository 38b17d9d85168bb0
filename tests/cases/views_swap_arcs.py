# late clock-to-output arc of one pin ahead of its early arc
import re
import sys

raw_file, pin_name, out_file = sys.argv[1:4]
text = open(raw_file).read()
start = text.index(f'pin("{pin_name}")') if f'pin("{pin_name}")' in text else text.index(f"pin({pin_name})")


def group_end(at):
    depth = 0
    for index in range(text.index("{", at), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


arcs = []
at = start
pin_end = group_end(start)
while len(arcs) < 2:
    found = re.compile(r"timing\s*\(\s*\)\s*\{").search(text, at, pin_end)
    if not found:
        raise ValueError(f"{pin_name} has fewer than two timing groups")
    end = group_end(found.start())
    if re.search(r"timing_type\s*:\s*\"?rising_edge", text[found.start():end]):
        arcs.append((found.start(), end))
    at = end
(first_start, first_end), (second_start, second_end) = arcs
first, second = text[first_start:first_end], text[second_start:second_end]
text = text[:first_start] + second + text[first_end:second_start] + first + text[second_end:]
with open(out_file, "w") as handle:
    handle.write(text)
print(f"swapped the first two clock-to-output arcs of {pin_name}")
