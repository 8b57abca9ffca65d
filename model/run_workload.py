#!/usr/bin/env python3
import argparse
import dataclasses
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "tests" / "cases"))

import make_workload  # noqa: E402
import voxel  # noqa: E402
import xbar  # noqa: E402

TARGET = 875


def run(workload, hash_name=xbar.DEFAULT_HASH, presented=xbar.PRESENTED, dist_entries=xbar.DIST_ENTRIES,
        loader=xbar.LOADER_RULES[xbar.DEFAULT_LOADER], rotate=True, first_path=True):
    engine = xbar.Engine(workload["config"], workload["headers"], workload["depth"],
                         make_workload.initial_block, hash_name=hash_name,
                         presented=presented, dist_entries=dist_entries, loader=loader,
                         rotate=rotate, first_path=first_path)
    engine.run()
    return engine


def report(engine, expected):
    depth = engine.depth
    cycles = engine.total_cycles()
    blocks = len(engine.blocks)
    throughput = 1000 * blocks * 64 / cycles
    mismatches = [b.number for b, want in zip(engine.blocks, expected) if voxel.checksum(b.result) != want]
    errors = sum(1 for b in engine.blocks if b.err)

    rule = depth.rule
    if rule.ahead:
        loader = "oldest ready beat ahead of reads"
    else:
        loader = (f"{'any ready beat' if rule.any_beat else 'oldest ready beat only'} to an idle bank, "
                  f"oldest forced after {rule.starve_limit} lost cycles")
        if rule.full_level:
            loader += f" or with {rule.full_level} slots used"
    order = "path, age" if depth.first_path else "age"
    ties = "rotating" if depth.rotate else "fixed"
    print(f"bank hash {engine.hash_name}, {depth.presented} presented of {depth.dist_entries} per port")
    print(f"grant order {order}, {ties} port ties")
    print(f"loader writes {loader}")
    print()
    print("port  pending  served  service  entries  granted  entry_svc  double  lost_read  lost_loader")
    for port, s in enumerate(depth.port_stats):
        print(f"{port:4d} {s.pending:8d} {s.served:7d} {100 * s.service:7.2f}% {s.presented:8d} "
              f"{s.granted:8d} {100 * s.entry_service:8.2f}% {s.double:7d} {s.lost_read:10d} "
              f"{s.lost_loader:12d}")
    worst = min(s.service for s in depth.port_stats)
    pending = sum(s.pending for s in depth.port_stats)
    mean = sum(s.served for s in depth.port_stats) / pending if pending else 1.0
    worst_entry = min(s.entry_service for s in depth.port_stats)
    print()
    print("pipe  credit_stall  rob_stall  write_stall")
    for lane in engine.lanes:
        for number, pipe in enumerate(lane.pipes):
            print(f"{2 * lane.index + number:4d} {pipe.credit_stall:13d} {pipe.rob_stall:10d} "
                  f"{pipe.write_stall:12d}")
    print()
    print("lane  reads  wait_load  wait_admit  wait_front")
    for lane in engine.lanes:
        print(f"{lane.index:4d} {lane.busy_reads:6d} {lane.stall_load:10d} {lane.stall_admit:11d} "
              f"{lane.stall_front:11d}")
    print()
    print(f"worst port service          {100 * worst:.2f}%")
    print(f"mean port service           {100 * mean:.2f}%")
    print(f"worst port entry service    {100 * worst_entry:.2f}%")
    print(f"bank conflict cycles        {depth.conflict_cycles}")
    print(f"loader writes               {depth.loader_writes}")
    print(f"loader lost cycles          {depth.loader_lost} (ready beat, no write)")
    print(f"loader forced writes        {depth.loader_forced}")
    print(f"loader window holds         {depth.loader_held}")
    print(f"last row loaded             cycle {depth.last_row_cycle - engine.first_accept}")
    print(f"first admission             cycle {engine.first_admission}")
    print(f"error-flagged blocks        {errors}")
    print(f"checksum mismatches         {len(mismatches)}")
    print(f"total cycles                {cycles}")
    print(f"throughput                  {throughput:.1f} (target {TARGET})")
    print(f"throughput target: {'met' if throughput >= TARGET else 'MISSED'}")
    return worst, throughput, mismatches, errors


def main():
    parser = argparse.ArgumentParser(description="Run the sustained workload through the models.")
    parser.add_argument("--workload", type=Path, default=make_workload.WORKLOAD_DIR)
    parser.add_argument("--hash", default=xbar.DEFAULT_HASH, choices=sorted(xbar.HASHES))
    parser.add_argument("--presented", type=int, default=xbar.PRESENTED, choices=(1, 2))
    parser.add_argument("--dist", type=int, default=xbar.DIST_ENTRIES, choices=range(2, 9))
    parser.add_argument("--loader", default=xbar.DEFAULT_LOADER, choices=sorted(xbar.LOADER_RULES),
                        help="write rule of the depth loader")
    parser.add_argument("--starve", type=int, help="lost cycles before the oldest beat is forced")
    parser.add_argument("--full", type=int, help="used slots that force the oldest beat")
    parser.add_argument("--loader-head", action="store_true",
                        help="only the oldest ready beat may take an idle bank")
    parser.add_argument("--age-first", action="store_true",
                        help="bank grant by age alone, ignoring the return path")
    parser.add_argument("--fixed-ties", action="store_true",
                        help="equal ages go to the lowest port instead of a rotating one")
    parser.add_argument("--check-arithmetic", action="store_true",
                        help="recompute expected.hex with the voxel model first")
    args = parser.parse_args()

    workload = make_workload.load(args.workload)
    cfg = voxel.Config.from_words(workload["config"])
    if args.check_arithmetic:
        frame = make_workload.frame_from_beats(workload["depth"], cfg.frame_w)
        headers = [voxel.Header.decode(word) for word in workload["headers"]]
        sums = make_workload.expected_checksums(cfg, headers, frame)
        bad = sum(1 for got, want in zip(sums, workload["expected"]) if got != want)
        print(f"voxel model against expected.hex: {bad} mismatches in {len(sums)} blocks")
        if bad:
            return 1

    start = time.time()
    rule = xbar.LOADER_RULES[args.loader]
    if args.starve is not None:
        rule = dataclasses.replace(rule, starve_limit=args.starve)
    if args.full is not None:
        rule = dataclasses.replace(rule, full_level=args.full)
    if args.loader_head:
        rule = dataclasses.replace(rule, any_beat=False)
    engine = run(workload, args.hash, args.presented, args.dist, rule,
                 not args.fixed_ties, not args.age_first)
    print(f"simulated {engine.cycle + 1} cycles in {time.time() - start:.1f} s")
    worst, throughput, mismatches, errors = report(engine, workload["expected"])
    if mismatches or errors or throughput < TARGET:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
