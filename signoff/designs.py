"""Write designs/tsdf_top.json, tsdf_lane.json and tsdf_depth.json from rtl/ and tb/runs.txt."""

import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent

# SOURCES
rtl = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv"))
rtl.remove("rtl/tsdf_pkg.sv")
package = ["rtl/tsdf_pkg.sv"]
bench_files = ["tb/tsdf_tb_pkg.sv", "tb/tsdf_tb.sv"]
runs = [line.strip() for line in (ROOT / "tb/runs.txt").read_text().splitlines()
        if line.strip() and not line.startswith("#")]


def select(prefixes):
    return [name for name in rtl if pathlib.Path(name).name.startswith(prefixes)]


levels = {
    "tsdf_lane": package + select(("clock_gate", "sram_256x64", "lane_", "voxel_", "tsdf_lane")),
    "tsdf_depth": package + select(("clock_gate", "sram_256x128", "depth_", "tsdf_depth")),
    "tsdf_top": package + rtl,
}
instances = {"tsdf_lane": "dut.u_lane0", "tsdf_depth": "dut.u_depth"}
macros = {"tsdf_lane": ["fakeram_256x64"], "tsdf_depth": ["fakeram_256x128"],
          "tsdf_top": ["tsdf_lane", "tsdf_depth", "fakeram_256x64", "fakeram_256x128"]}

# DESIGNS
for level, files in levels.items():
    if level == "tsdf_top":
        clocks = [{"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
                  {"port": "aclk", "period_ns": 1.4814, "target_ns": 1.4814}]
        reset = {"port": "rst_n", "active": "low", "sync": False}
        bench = {"top": "tsdf_tb", "files": bench_files}
    else:
        clocks = [{"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407}]
        reset = {"port": "rst_n", "active": "low", "sync": True}
        others = [name for name in package + rtl if name not in files]
        bench = {"top": "tsdf_tb", "files": others + bench_files, "instance": instances[level]}
    # The bench counts its delays in picoseconds.
    bench.update({"inc": [], "data": ["tests/cases/workload", "tests/cases/workload_turned"], "seconds": 40, "plusargs": runs,
                  "timescale": "1ps/1ps"})
    design = {
        "top": level,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": reset,
        "bench": bench,
        "spec": "doc/interface.rst",
        "model": "model/voxel.py",
        "macros": macros[level],
        "platform": "asap7",
        "flow": {"config": f"flow/{level}/config.mk", "sdc": [f"constraints/{level}.sdc"]},
        "goal": {"figure": "bench_throughput_permille", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if level == "tsdf_top":
        design["more_resets"] = [{"port": "aresetn", "active": "low", "sync": False}]
    path = ROOT / "designs" / f"{level}.json"
    path.write_text(json.dumps(design, indent=2) + "\n")
