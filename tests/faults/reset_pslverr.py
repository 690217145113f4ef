# Deliberate test bug: writes a copy of the APB block whose pslverr flop is left out of the reset, for the four-state reset check to catch.
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as rtl:
    text = rtl.read()

reset = "    if (reset) begin\n      pready <= 1'b0;\n      pslverr <= 1'b0;\n"
if text.count(reset) != 1:
    sys.exit(f"reset_pslverr: the reset of pslverr is not found in {source}")
text = text.replace(reset, reset.replace("      pslverr <= 1'b0;\n", ""))

with open(target, "w") as rtl:
    rtl.write(text)
print("reset_pslverr: pslverr is no longer reset")
