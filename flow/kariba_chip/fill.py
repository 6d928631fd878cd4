# Fill for the sealed chip GDS, with the kit's own fill rules
# The kit's fill macros run flat over the whole die, which takes far too long at this size. Their
# rule text is read from the PDK at run time and run hierarchically on several threads.
# klayout -n sg13g2 -zz -r fill.py -rd output=OUT.gds -rd threads=N [-rd areas=A,B] IN.gds
# The areas are the kit's fill macros by name: Metal, TopMetal and ActGatP. The chip takes Metal
# and TopMetal alone. Its Activ and GatPoly come from the decoupling cells in its rows, and the
# kit's Activ and GatPoly fill, which keeps 1 um from any NWell and so stays out of the rows,
# ran single-threaded for over half an hour on the chip without ending.
import html
import os
import pathlib
import re
import time

import pya

macros = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/macros"

try:
    selected = areas.split(",")
except NameError:
    selected = ["Metal", "TopMetal"]

for area in selected:
    started = time.time()
    source = (macros / f"sg13g2_filler_{area}.lym").read_text()
    rules = html.unescape(re.search(r"<text>(.*)</text>", source, re.S).group(1))
    macro = pya.Macro()
    macro.interpreter = pya.Macro.DSLInterpreter
    macro.dsl_interpreter = "drc-dsl"
    macro.text = f"deep\nthreads({threads})\n{rules}"
    macro.run()
    print(f"fill {area}: {time.time() - started:.0f} s", flush=True)

layout = pya.CellView.active().layout()
layout.write(output)
