import re

# nextpnr has no timing arc through CLKDIVF, so these routed delays of the edge
# and lane clock nets are all it knows about the skew between them.
CLOCK_NETS = re.compile(r"(eclk|sclk)_(left|right)")


def run(context):
    rows = []
    for name, net in context.nets:
        if not CLOCK_NETS.search(str(name)) or net.driver.cell is None:
            continue
        loads = {}
        for user in net.users:
            delay = context.getDelayNS(context.getNetinfoRouteDelay(net, user))
            loads.setdefault(str(user.port), []).append(delay)
        for port, delays in sorted(loads.items()):
            rows.append(f"clock insertion: {name} from {net.driver.cell.name}.{net.driver.port} "
                        f"to {len(delays)} {port} pins, {min(delays):.3f} to {max(delays):.3f} ns")
    if not rows:
        raise RuntimeError("clock_insertion: no edge or lane clock net found")
    for row in sorted(rows):
        print(row)


if "ctx" in globals():
    run(ctx)  # noqa: F821 (given by nextpnr)
