import os

# routed delays of the rgmii receive clock and data to the input cells, which
# the interface budget needs and the timing report leaves out
report = os.environ.get("RECEIVE_CLOCK_REPORT", "receive_clock.txt")


def port_net(cell, name):
    for item in cell.ports:
        if str(item.first) == name:
            return item.second.net
    raise SystemExit(f"{cell.name}: no port {name}")


def delay_to(net, cell_name, port):
    for user in net.users:
        if user.cell.name == cell_name and str(user.port) == port:
            return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    raise SystemExit(f"{net.name}: no sink {cell_name}.{port}")


buffer = ctx.cells["ethernet.rgmii_rx.rx_clock_buffer"]
clock_in = port_net(buffer, "CLKI")
clock_out = port_net(buffer, "CLKO")
lines = [f"pad to DCCA {clock_in.name}: {delay_to(clock_in, buffer.name, 'CLKI'):.3f} ns"]

inputs = 0
for user in clock_out.users:
    if user.cell.type != "IOLOGIC":
        continue
    data = port_net(user.cell, "PADDI")
    lines.append(f"{user.cell.name} at {user.cell.bel}: clock {delay_to(clock_out, user.cell.name, 'CLK'):.3f} ns, "
                 f"data {delay_to(data, user.cell.name, 'PADDI'):.3f} ns")
    inputs += 1
if inputs != 5:
    raise SystemExit(f"{inputs} receive input cells on {clock_out.name}, expected 5")

with open(report, "w") as f:
    f.write("\n".join(lines) + "\n")
print("\n".join(lines))
