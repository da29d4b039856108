PINS = {
    "CLKDIVF": ("CLKI", "CDIVX"),
    "ECLKSYNCB": ("ECLKI", "ECLKO"),
    "ECLKBRIDGECS": ("CLK0", "CLK1", "ECSOUT"),
    "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"),
}


def uphill(context, wire, depth):
    found = []
    for pip in context.getPipsUphill(wire):
        source = context.getPipSrcWire(pip)
        found.append(source)
        if depth > 1:
            found += uphill(context, source, depth - 1)
    return found


def downhill(context, wire, depth):
    found = []
    for pip in context.getPipsDownhill(wire):
        sink = context.getPipDstWire(pip)
        found.append(sink)
        if depth > 1:
            found += downhill(context, sink, depth - 1)
    return found


def run(context):
    # SITES
    for bel in context.getBels():
        kind = str(context.getBelType(bel))
        if kind in PINS:
            wires = " ".join(f"{pin}={context.getBelPinWire(bel, pin)}" for pin in PINS[kind])
            print(f"site {kind} {bel} {wires}")

    # DIVIDER INPUTS
    for bel in context.getBels():
        if str(context.getBelType(bel)) == "CLKDIVF":
            sources = uphill(context, context.getBelPinWire(bel, "CLKI"), 2)
            print(f"input {bel}.CLKI from {' '.join(sorted(set(sources)))}")

    # BRIDGE FAN-OUT
    for bel in context.getBels():
        if str(context.getBelType(bel)) == "ECLKSYNCB" and "BRGECLKSYNC" in bel:
            sinks = downhill(context, context.getBelPinWire(bel, "ECLKO"), 3)
            print(f"bridge {bel}.ECLKO to {' '.join(sorted(set(sinks)))}")


if "ctx" in globals():
    run(ctx)  # noqa: F821 (given by nextpnr)
