#!/usr/bin/env python3

import argparse

PART_PORTS = [
    ("input", "clk", 1), ("input", "rst_n", 1), ("input", "scan_en", 1), ("input", "scan_mode", 1),
    ("input", "scan_in", 8), ("output", "scan_out", 8),
    ("input", "req_flit", 4), ("input", "req_valid", 1), ("output", "req_ready", 1),
    ("output", "ret_flit", 4), ("output", "ret_valid", 1), ("input", "ret_credit_valid", 1),
    ("output", "lane_req_valid", 4), ("output", "lane_req_addr", 8), ("input", "lane_rsp_data", 8),
    ("input", "drain", 1), ("output", "idle", 1),
]

TOP_PORTS = [
    ("input", "clk", 1), ("input", "rclk", 1), ("input", "rst_n", 1), ("input", "rrst_n", 1),
    ("input", "scan_en", 1), ("input", "scan_mode", 1), ("input", "scan_in", 41), ("output", "scan_out", 41),
    ("input", "lp_valid", 2), ("output", "lp_rdata", 2),
    ("input", "reg_req", 1), ("output", "reg_ack", 1), ("output", "pwr_off_req", 1), ("input", "pwr_rail_good", 1),
] + [port for p in range(4) for port in [
    ("input", f"req{p}_valid", 1), ("output", f"req{p}_ready", 1), ("output", f"ret{p}_valid", 1)]]


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]


def escape(name):
    return f"\\{name} " if any(c in name for c in "[].") else name


class Writer:
    def __init__(self, module, ports):
        self.module = module
        self.ports = ports
        self.wires = []
        self.cells = []
        self.count = 0

    def wire(self):
        self.count += 1
        name = f"n{self.count}"
        self.wires.append(name)
        return name

    def cell(self, kind, name, **pins):
        self.cells.append((kind, name, pins))

    def text(self):
        lines = [f"module {self.module}({', '.join(n for _, n, _ in self.ports)});"]
        for direction, name, width in self.ports:
            span = f" [{width - 1}:0]" if width > 1 else ""
            lines.append(f"  {direction}{span} {name};")
        for name in self.wires:
            lines.append(f"  wire {name};")
        for kind, name, pins in self.cells:
            lines.append(f"  {kind} {escape(name)} (")
            lines.append(",\n".join(f"    .{pin}({net})" for pin, net in pins.items()))
            lines.append("  );")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def chain(writer, flops, scan_in, scan_out, clock, vt, invert_at=None, dead=False):
    """Stitch flops (name, d) into one chain from scan_in to scan_out and return their outputs."""
    previous = scan_in
    outputs = []
    for index, (name, d, *own_clock) in enumerate(flops):
        q = writer.wire()
        enable = "1'b0" if dead and index == 0 else "scan_en"
        writer.cell(f"SDFHx1_ASAP7_75t_{vt}", name, CLK=(own_clock or [clock])[0], D=d, SE=enable, SI=previous,
                    QN=q)
        outputs.append(q)
        previous = q
        if index == invert_at:
            inverted = writer.wire()
            writer.cell(f"INVx1_ASAP7_75t_{vt}", f"{name}_scan_inv", A=q, Y=inverted)
            previous = inverted
    writer.cell(f"BUFx2_ASAP7_75t_{vt}", f"scan_out_buffer_{scan_out}", A=previous, Y=scan_out)
    return outputs


def part(args):
    writer = Writer("rgr_part", PART_PORTS)
    inputs = [b for d, n, w in PART_PORTS if d == "input" and not n.startswith("scan") and n != "clk"
              for b in bits(n, w)]
    outputs = [b for d, n, w in PART_PORTS if d == "output" and not n.startswith("scan") for b in bits(n, w)]
    flops = [(f"u_in.q_reg[{i}]", bit) for i, bit in enumerate(inputs)]
    sources = []
    for c in range(8):
        sources += chain(writer, flops[c::8], f"scan_in[{c}]", f"scan_out[{c}]", "clk", "RL"[c % 2],
                         invert_at=0 if c == 2 else None, dead=args.dead_shift and c == 3)
    for i, bit in enumerate(outputs):
        writer.cell("BUFx2_ASAP7_75t_SL" if i % 5 == 0 else "BUFx2_ASAP7_75t_R", f"u_out.buffer_{i}",
                    A=sources[i % len(sources)], Y=bit)
    if args.loose_flop:
        writer.cell("DFFHQNx1_ASAP7_75t_R", "u_loose.q_reg", CLK="clk", D=sources[0], QN=writer.wire())
    names = ["u_reorder.g_macro[0].u_ram.u_macro", "u_reorder.g_macro[1].u_ram.u_macro",
             "u_reorder.g_macro[2].u_ram.u_macro", "u_reorder.g_macro[3].u_ram.u_macro",
             "u_desc_queue.u_ram.u_macro"]
    for i, name in enumerate(names):
        writer.cell("fakeregfile_128x64", name, wclk="clk", rclk="clk", wen_in=sources[i], ren_in=sources[i + 1],
                    rdata_out=f"{{{', '.join(writer.wire() for _ in range(64))}}}")
    return writer.text()


def top(args):
    writer = Writer("rgr_top", TOP_PORTS)
    clamp_open = writer.wire()
    writer.cell("OR2x2_ASAP7_75t_R", "u_power.open_or", A="rst_n", B="scan_mode", Y=clamp_open)
    chain_in = {}
    for p in range(4):
        connections = {"clk": "clk", "rst_n": "rst_n", "scan_en": "scan_en", "scan_mode": "scan_mode",
                       "req_valid": f"req{p}_valid", "drain": "rst_n"}
        raw = {}
        for direction, name, width in PART_PORTS:
            if direction == "output":
                nets = [writer.wire() for _ in range(width)]
                raw[name] = nets
                connections[name] = nets[0] if width == 1 else "{" + ", ".join(reversed(nets)) + "}"
        connections["scan_in"] = "{" + ", ".join(f"scan_in[{8 * p + c}]" for c in reversed(range(8))) + "}"
        clamped = {}
        index = 0
        for name, nets in raw.items():
            clamped[name] = []
            for net in nets:
                out = writer.wire()
                if args.unclamped and p == 1 and name == "idle":
                    out = net
                else:
                    writer.cell("AND2x2_ASAP7_75t_R", f"u_clamp{p}.g_bit[{index}].u_and", A=net, B=clamp_open, Y=out)
                clamped[name].append(out)
                index += 1
        writer.cell("rgr_part", f"u_part{p}", **connections)
        writer.cell("BUFx2_ASAP7_75t_R", f"u_port.req{p}_ready", A=clamped["req_ready"][0], Y=f"req{p}_ready")
        writer.cell("BUFx2_ASAP7_75t_R", f"u_port.ret{p}_valid", A=clamped["ret_valid"][0], Y=f"ret{p}_valid")
        for c in range(8):
            writer.cell("BUFx2_ASAP7_75t_R", f"u_port.scan_out{8 * p + c}", A=clamped["scan_out"][c],
                        Y=f"scan_out[{8 * p + c}]")
        chain_in[p] = clamped["idle"][0]
    flops = [(f"u_local.q_reg[{i}]", chain_in[i % 4]) for i in range(12)]
    outputs = []
    for c in range(8):
        outputs += chain(writer, flops[c::8], f"scan_in[{32 + c}]", f"scan_out[{32 + c}]", "clk", "R",
                         invert_at=0 if c == 1 else None)
    register = [("u_regs.ack_reg", "reg_req"), ("u_regs.off_reg", "pwr_rail_good")]
    if args.mixed_clocks:
        register = [("u_regs.mixed_reg", chain_in[0], "clk")] + register
    reg_outputs = chain(writer, register, "scan_in[40]", "scan_out[40]", "rclk", "R")
    writer.cell("BUFx2_ASAP7_75t_R", "u_port.lp_rdata0", A=outputs[0], Y="lp_rdata[0]")
    writer.cell("BUFx2_ASAP7_75t_R", "u_port.lp_rdata1", A=outputs[1], Y="lp_rdata[1]")
    writer.cell("BUFx2_ASAP7_75t_R", "u_port.reg_ack", A=reg_outputs[0], Y="reg_ack")
    scan_off = writer.wire()
    writer.cell("INVx1_ASAP7_75t_R", "u_port.scan_off", A="scan_mode", Y=scan_off)
    writer.cell("AND2x2_ASAP7_75t_R", "u_port.pwr_off_req", A=reg_outputs[1],
                B="reg_req" if args.free_request else scan_off, Y="pwr_off_req")
    for b in range(4):
        writer.cell("fakeram_256x128", f"u_group0.g_bank[{b}].u_bank.u_macro", clk="clk", ce_in=outputs[b % 6],
                    we_in="lp_valid[1]", rd_out=f"{{{', '.join(writer.wire() for _ in range(128))}}}")
    return writer.text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["part", "top"])
    parser.add_argument("output")
    parser.add_argument("--loose-flop", action="store_true", help="a flop on no chain")
    parser.add_argument("--unclamped", action="store_true", help="one partition output without a clamp")
    parser.add_argument("--mixed-clocks", action="store_true", help="a clk flop on the rclk chain")
    parser.add_argument("--dead-shift", action="store_true", help="a flop whose scan enable is tied off")
    parser.add_argument("--free-request", action="store_true", help="pwr_off_req not held by scan_mode")
    args = parser.parse_args()
    with open(args.output, "w") as out:
        out.write(part(args) if args.level == "part" else top(args))


if __name__ == "__main__":
    main()
