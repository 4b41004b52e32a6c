# Clock targets for the out-of-context runs of the ctrl unit and the FIFO.
# Run by nextpnr-ecp5 --pre-pack, with CLOCKS naming "net:MHz" pairs.
import os

for item in os.environ["CLOCKS"].split():
    name, mhz = item.split(":")
    if name in ctx.nets:
        ctx.addClock(name, float(mhz))
        print("clock %s %s MHz" % (name, mhz))
    else:
        raise SystemExit("no net named %s" % name)
