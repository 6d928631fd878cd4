# Fill for the sealed chip GDS, with the kit's own fill rules
# The kit's fill macros run flat over the whole die, which takes far too long at this size. Their
# rule text is read from the PDK at run time and run hierarchically on several threads.
# klayout -n sg13g2 -zz -r fill.py -rd output=OUT.gds -rd threads=N IN.gds
import html
import os
import pathlib
import re
import time

import pya

macros = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/macros"

for area in ("Metal", "TopMetal", "ActGatP"):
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
