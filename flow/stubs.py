#!/usr/bin/env python3

import argparse
import pathlib

P = 2

# PORT TABLES
LANE = [
    ("clk", "in", 1), ("rst_n", "in", 1), ("scan_en", "in", 1),
    ("scan_in", "in", 4), ("scan_out", "out", 4),
    ("ld_valid", "in", 1), ("ld_first", "in", 1), ("ld_data", "in", 64), ("ld_user", "in", 57),
    ("ld_credit", "out", 1),
    ("adm_grant", "in", 1), ("adm_done", "out", 1), ("adm_wb", "out", 1),
    ("dn_valid", "out", 1), ("dn_first", "out", 1), ("dn_last", "out", 1),
    ("dn_data", "out", 64), ("dn_user", "out", 37), ("dn_credit", "in", 1),
    ("cf_valid", "in", 1), ("cf_addr", "in", 5), ("cf_data", "in", 32),
    ("rq_valid", "out", P), ("rq_u", "out", 9 * P), ("rq_v", "out", 10 * P), ("rq_seq", "out", 5 * P),
    ("rq_credit", "in", P),
    ("rs_valid", "in", 2 * P), ("rs_seq", "in", 10 * P), ("rs_data", "in", 32 * P),
]

DEPTH = [
    ("clk", "in", 1), ("rst_n", "in", 1), ("scan_en", "in", 1),
    ("scan_in", "in", 4), ("scan_out", "out", 4),
    ("rq_valid", "in", 8), ("rq_u", "in", 72), ("rq_v", "in", 80), ("rq_seq", "in", 40),
    ("rq_credit", "out", 8),
    ("rs_valid", "out", 16), ("rs_seq", "out", 80), ("rs_data", "out", 256),
    ("dl_valid", "in", 1), ("dl_sof", "in", 1), ("dl_data", "in", 128), ("dl_credit", "out", 1),
    ("win_release", "in", 10), ("win_restart", "in", 1), ("win_rows", "out", 11),
    ("cf_valid", "in", 1), ("cf_addr", "in", 5), ("cf_data", "in", 32),
]

TOP = [
    ("clk", "in", 1), ("aclk", "in", 1), ("rst_n", "in", 1), ("aresetn", "in", 1),
    ("bi_valid", "in", 1), ("bi_ready", "out", 4), ("bi_lane", "in", 2), ("bi_last", "in", 1),
    ("bi_data", "in", 256), ("bi_user", "in", 57),
    ("bo_valid", "out", 1), ("bo_ready", "in", 1), ("bo_lane", "out", 2), ("bo_last", "out", 1),
    ("bo_data", "out", 256), ("bo_user", "out", 37),
    ("di_valid", "in", 1), ("di_ready", "out", 1), ("di_sof", "in", 1), ("di_data", "in", 128),
    ("s_axi_awvalid", "in", 1), ("s_axi_awready", "out", 1), ("s_axi_awaddr", "in", 12), ("s_axi_awprot", "in", 3),
    ("s_axi_wvalid", "in", 1), ("s_axi_wready", "out", 1), ("s_axi_wdata", "in", 32), ("s_axi_wstrb", "in", 4),
    ("s_axi_bvalid", "out", 1), ("s_axi_bready", "in", 1), ("s_axi_bresp", "out", 2),
    ("s_axi_arvalid", "in", 1), ("s_axi_arready", "out", 1), ("s_axi_araddr", "in", 12), ("s_axi_arprot", "in", 3),
    ("s_axi_rvalid", "out", 1), ("s_axi_rready", "in", 1), ("s_axi_rdata", "out", 32), ("s_axi_rresp", "out", 2),
    ("irq", "out", 1),
    ("scan_en", "in", 1), ("scan_in", "in", 24), ("scan_out", "out", 24),
]

CLOCKS = {"clk", "aclk"}


def declare(ports):
    lines = []
    for index, (name, direction, width) in enumerate(ports):
        kind = "input " if direction == "in" else "output"
        bus = f"[{width - 1}:0] " if width > 1 else ""
        comma = "," if index < len(ports) - 1 else ""
        lines.append(f"  {kind} logic {bus}{name}{comma}")
    return lines


def select(port, width, bit):
    return f"{port}[{bit}]" if width > 1 else port


def fold(sources, width, salt):
    """Bits of an output word, each the parity of a few source bits."""
    terms = []
    count = len(sources)
    for bit in range(width):
        picks = {sources[(bit * 7 + salt + step * 13) % count] for step in range(3)}
        terms.append(" ^ ".join(sorted(picks)))
    return terms


def partition(name, ports, ram, ram_count, ram_width):
    inputs = [(n, w) for n, d, w in ports if d == "in" and n not in CLOCKS | {"rst_n", "scan_en", "scan_in"}]
    outputs = [(n, w) for n, d, w in ports if d == "out" and n != "scan_out"]
    lines = [f"// Port-exact stand-in of {name} for flow bring-up.", f"module {name} ("]
    lines += declare(ports)
    lines += [");", ""]
    bits = []
    for port, width in inputs:
        lines.append(f"  logic [{width - 1}:0] in_{port};")
        bits += [f"in_{port}[{bit}]" for bit in range(width)]
    lines += ["  logic gclk;", ""]
    lines += ["  clock_gate u_cg (", "    .clk         (clk),", "    .enable      (in_cf_valid[0]),",
              "    .test_enable (scan_en),", "    .gclk        (gclk)", "  );", ""]
    lines.append("  always_ff @(posedge clk) begin")
    for port, width in inputs:
        lines.append(f"    in_{port} <= {port};")
    lines += ["  end", ""]
    read_bits = []
    for index in range(ram_count):
        lines += [f"  logic [{ram_width - 1}:0] ram{index}_rdata;", f"  logic [{ram_width - 1}:0] ram{index}_wdata;",
                  f"  logic [7:0] ram{index}_addr;", f"  logic ram{index}_we;"]
        wdata = fold(bits, ram_width, index)
        addr = fold(bits, 8, index + 31)
        lines.append("  always_ff @(posedge gclk) begin")
        for bit in range(ram_width):
            lines.append(f"    ram{index}_wdata[{bit}] <= {wdata[bit]};")
        for bit in range(8):
            lines.append(f"    ram{index}_addr[{bit}] <= {addr[bit]};")
        lines.append(f"    ram{index}_we <= {bits[index % len(bits)]};")
        lines += ["  end", ""]
        lines += [f"  {ram} u_ram{index} (", "    .clk   (clk),", "    .ce    (1'b1),", f"    .we    (ram{index}_we),",
                  f"    .addr  (ram{index}_addr),", f"    .wdata (ram{index}_wdata),", f"    .rdata (ram{index}_rdata)",
                  "  );", ""]
        read_bits += [f"ram{index}_rdata[{bit}]" for bit in range(ram_width)]
    sources = bits + read_bits
    lines.append("  always_ff @(posedge clk) begin")
    lines.append("    if (!rst_n) begin")
    for port, width in outputs:
        lines.append(f"      {port} <= '0;")
    lines.append("    end else begin")
    for salt, (port, width) in enumerate(outputs):
        for bit, term in enumerate(fold(sources, width, salt * 5)):
            lines.append(f"      {select(port, width, bit)} <= {term};")
    lines += ["    end", "  end", "", "  assign scan_out = '0;", "", "endmodule", ""]
    return "\n".join(lines)


def top():
    lines = ["// Port-exact stand-in of tsdf_top for flow bring-up.", "module tsdf_top ("]
    lines += declare(TOP)
    lines += [");", ""]
    lines += ["  logic rst_sync1, rst_sync2, arst_sync1, arst_sync2;", "",
              "  always_ff @(posedge clk or negedge rst_n) begin",
              "    if (!rst_n) begin", "      rst_sync1 <= 1'b0;", "      rst_sync2 <= 1'b0;",
              "    end else begin", "      rst_sync1 <= 1'b1;", "      rst_sync2 <= rst_sync1;", "    end", "  end", "",
              "  always_ff @(posedge aclk or negedge aresetn) begin",
              "    if (!aresetn) begin", "      arst_sync1 <= 1'b0;", "      arst_sync2 <= 1'b0;",
              "    end else begin", "      arst_sync1 <= 1'b1;", "      arst_sync2 <= arst_sync1;", "    end", "  end", ""]
    top_in = [(n, w) for n, d, w in TOP if d == "in" and n not in CLOCKS | {"rst_n", "aresetn", "scan_en", "scan_in"}]
    clk_bits, aclk_bits = [], []
    for port, width in top_in:
        lines.append(f"  logic [{width - 1}:0] r_{port};")
        (aclk_bits if port.startswith("s_axi") else clk_bits).extend(f"r_{port}[{b}]" for b in range(width))
    lines.append("")
    lines.append("  always_ff @(posedge clk) begin")
    for port, width in top_in:
        if not port.startswith("s_axi"):
            lines.append(f"    r_{port} <= {port};")
    lines += ["  end", "", "  always_ff @(posedge aclk) begin"]
    for port, width in top_in:
        if port.startswith("s_axi"):
            lines.append(f"    r_{port} <= {port};")
    lines += ["  end", ""]

    part_out_bits = []
    instances = [(f"u_lane{k}", "tsdf_lane", LANE) for k in range(4)] + [("u_depth", "tsdf_depth", DEPTH)]
    for inst, module, ports in instances:
        for port, direction, width in ports:
            if port in CLOCKS | {"rst_n", "scan_en"}:
                continue
            lines.append(f"  logic [{width - 1}:0] {inst}_{port};")
            if direction == "out" and port != "scan_out":
                part_out_bits += [f"{inst}_{port}[{b}]" for b in range(width)]
    lines.append("")
    sources = clk_bits + part_out_bits + aclk_bits[:8]
    lines.append("  always_ff @(posedge clk) begin")
    for salt, (inst, module, ports) in enumerate(instances):
        for port, direction, width in ports:
            if direction == "in" and port not in CLOCKS | {"rst_n", "scan_en", "scan_in"}:
                for bit, term in enumerate(fold(sources, width, salt * 11 + len(port))):
                    lines.append(f"    {inst}_{port}[{bit}] <= {term};")
    lines += ["  end", ""]
    for index, (inst, module, ports) in enumerate(instances):
        lines.append(f"  assign {inst}_scan_in = scan_in[{4 * index + 3}:{4 * index}];")
    lines.append("")
    for inst, module, ports in instances:
        lines.append(f"  {module} {inst} (")
        conns = []
        for port, direction, width in ports:
            if port in CLOCKS or port in {"rst_n", "scan_en"}:
                net = {"clk": "clk", "rst_n": "rst_sync2", "scan_en": "scan_en"}[port]
            else:
                net = f"{inst}_{port}"
            conns.append(f"    .{port} ({net})")
        lines.append(",\n".join(conns))
        lines += ["  );", ""]
    top_out = [(n, w) for n, d, w in TOP if d == "out" and n != "scan_out"]
    lines.append("  always_ff @(posedge clk) begin")
    lines.append("    if (!rst_sync2) begin")
    for port, width in top_out:
        if not (port.startswith("s_axi") or port == "irq"):
            lines.append(f"      {port} <= '0;")
    lines.append("    end else begin")
    for salt, (port, width) in enumerate(top_out):
        if not (port.startswith("s_axi") or port == "irq"):
            for bit, term in enumerate(fold(clk_bits + part_out_bits, width, salt * 3)):
                lines.append(f"      {select(port, width, bit)} <= {term};")
    lines += ["    end", "  end", ""]
    lines.append("  always_ff @(posedge aclk) begin")
    lines.append("    if (!arst_sync2) begin")
    for port, width in top_out:
        if port.startswith("s_axi") or port == "irq":
            lines.append(f"      {port} <= '0;")
    lines.append("    end else begin")
    for salt, (port, width) in enumerate(top_out):
        if port.startswith("s_axi") or port == "irq":
            for bit, term in enumerate(fold(aclk_bits + part_out_bits[:64], width, salt)):
                lines.append(f"      {select(port, width, bit)} <= {term};")
    lines += ["    end", "  end", ""]
    lines += ["  assign scan_out[19:0] = {u_depth_scan_out, u_lane3_scan_out, u_lane2_scan_out, u_lane1_scan_out, u_lane0_scan_out};",
              "  assign scan_out[23:20] = '0;", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)
    (args.folder / "tsdf_lane.sv").write_text(partition("tsdf_lane", LANE, "sram_256x64", 4, 64))
    (args.folder / "tsdf_depth.sv").write_text(partition("tsdf_depth", DEPTH, "sram_256x128", 16, 128))
    (args.folder / "tsdf_top.sv").write_text(top())


if __name__ == "__main__":
    main()
