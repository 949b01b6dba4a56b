# Abstract with the reserved tracks closed
# expect: LEF: [0-9]+ of [0-9]+ reserved M6 tracks are obstructed
# Puts back one M6 obstruction over the whole block, as the abstract writer gives it before the
# reserved tracks are opened. The check must find the reserved M6 tracks obstructed.

lef=$VIEWS/mannheim_bpu.lef
source=$(readlink -f "$lef")
rm "$lef"
python3 - "$source" "$lef" <<'SCRIPT'
import sys

lines = open(sys.argv[1]).read().split("\n")
start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
layer = next(index for index in range(start, len(lines)) if lines[index].split()[:2] == ["LAYER", "M6"])
end = next(index for index in range(layer + 1, len(lines)) if not lines[index].strip().startswith("RECT"))
rects = [[float(value) for value in line.split()[1:5]] for line in lines[layer + 1:end]]
whole = (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
         max(rect[2] for rect in rects), max(rect[3] for rect in rects))
lines[layer + 1:end] = ["     RECT  %g %g %g %g ;" % whole]
open(sys.argv[2], "w").write("\n".join(lines))
print(f"case: replaced {len(rects)} M6 obstruction strips by one")
SCRIPT
