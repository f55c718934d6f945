# Run as klayout -zz -r flow/handoff_gds.py -rd gds=GDS -rd lef=LEF
import re
import sys

import pya


def finish(failures, summary):
    if failures:
        print(f"FAIL handoff gds: {'; '.join(failures)}")
        sys.exit(1)
    print(f"PASS handoff gds: {summary}")
    sys.exit(0)


failures = []
try:
    with open(lef) as stream:
        abstract = stream.read()
    macro = re.search(r"^MACRO (\S+)$", abstract, re.MULTILINE).group(1)
    width, height = (float(size) for size in re.search(r"^  SIZE (\S+) BY (\S+) ;$", abstract, re.MULTILINE).groups())
    pins = set(re.findall(r"^  PIN (\S+)$", abstract, re.MULTILINE))
    layout = pya.Layout()
    layout.read(gds)
except Exception as error:
    finish([f"could not read the views: {error}"], "")

tops = [cell.name for cell in layout.top_cells()]
if tops != [macro]:
    failures.append(f"top cells {tops} where the abstract has {macro}")
top = layout.top_cell()
box = top.dbbox()
if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.right - width) > 1e-6 or abs(box.top - height) > 1e-6:
    failures.append(f"outline {box} where the abstract has 0 0 {width} {height}")

labels = set()
for layer in layout.layer_indexes():
    for shape in top.shapes(layer).each(pya.Shapes.STexts):
        labels.add(shape.text_string)
if labels != pins:
    missing = sorted(pins - labels)
    extra = sorted(labels - pins)
    failures.append(f"{len(missing)} pins without a label, such as {missing[:1]}, {len(extra)} labels without a pin, such as {extra[:1]}")

finish(failures, f"{gds} has the top cell {macro}, {box.width():.3f} x {box.height():.3f} um, and labels for all {len(pins)} pins")
