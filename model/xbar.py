from collections import deque
from dataclasses import dataclass, field

import voxel

LANES = 4
PIPES = 2
PORTS = LANES * PIPES
BANKS = 16
BANK_WORDS = 256
WORDS = 256  # load words of a block

# QUEUES AND CREDITS
QUEUE_DEPTH = 16
DIST_ENTRIES = 4
PRESENTED = 2
LOADER_STARVE = 8
LOADER_SLOTS = 8
ROB_ENTRIES = 32
LD_CREDITS = 8
DN_CREDITS = 16
DL_CREDITS = 8
STAGE_WORDS = 8
TRACKED_BLOCKS = 3

# LATENCIES
REQUEST_TO_QUEUE = 3   # request register to queue entry
GRANT_TO_RESPONSE = 5  # grant to lane response register
GRANT_TO_CREDIT = 4
PROJECT_LATENCY = 10
FRONT_ENTRIES = PROJECT_LATENCY + 2
UPDATE_LATENCY = 16
UPDATE_ENTRIES = UPDATE_LATENCY + 2
LINK_DELAY = 1
SIDEBAND_DELAY = 2
DEPTH_LINK_DELAY = 2
WRITE_TO_CREDIT = 4    # loader write to the next beat sent by the top
DROP_TO_CREDIT = 3


# BANK HASH
def ring_hash(row_step, high_step=0):
    def tile(u, v, rows):
        col = u >> 3
        ring = v % rows
        high = col >> 4
        bank = ((col & 15) + row_step * ring + high_step * high) % BANKS
        if rows == 64:
            return bank, (ring << 2) | (high & 3)
        return bank, (ring << 1) | (high & 1)
    return tile


# h is the column above the bank bits, c[5:4]
HASHES = {
    "c+4r": ring_hash(4),
    "c+5r": ring_hash(5),
    "c+6r": ring_hash(6),
    "c+7r": ring_hash(7),
    "c+8r": ring_hash(8),
    "c+4r+5h": ring_hash(4, 5),
    "c+8r+8h": ring_hash(8, 8),
}
DEFAULT_HASH = "c+8r+8h"


class Delay:
    def __init__(self):
        self.items = deque()

    def push(self, cycle, item):
        self.items.append((cycle, item))

    def pop(self, cycle):
        out = []
        while self.items and self.items[0][0] <= cycle:
            out.append(self.items.popleft()[1])
        return out


@dataclass
class Block:
    number: int
    lane: int
    header: voxel.Header
    voxels: list
    lane_seq: int = 0
    err: bool = False
    projections: list = None
    captured: int = -1
    granted: int = -1
    loaded: int = -1
    read_start: int = -1
    read_end: int = -1
    issued: int = 0
    requests: int = 0
    responses: int = 0
    written_count: int = 0
    done: int = -1
    written: int = -1
    result: list = None
    out_beats: list = field(default_factory=list)
    out_done: int = -1


@dataclass
class Entry:
    port: int
    seq: int
    bank: int
    addr: int
    offset: int
    arrival: int
    granted: int = -1


@dataclass
class Slot:
    sof: bool
    data: int
    waiting: int       # first cycle the sequencer sees it
    ready: int = -1    # first cycle it can be written
    row: int = 0
    bank: int = 0
    addr: int = 0


# LOADER RULES
# ahead: the oldest ready beat takes its bank over reads in every cycle.
# starve_limit: otherwise the oldest ready beat is forced after losing this
# many cycles to reads. full_level: it is also forced while this many slots
# are used (0 for never). any_beat: a younger ready beat may take an idle bank.
@dataclass(frozen=True)
class LoaderRule:
    ahead: bool = False
    starve_limit: int = LOADER_STARVE
    full_level: int = 0
    any_beat: bool = True


LOADER_RULES = {
    "idle": LoaderRule(),
    "ahead": LoaderRule(ahead=True),
    "full6": LoaderRule(full_level=6),
    "full4": LoaderRule(full_level=4),
    "starve2": LoaderRule(starve_limit=2),
    "starve1": LoaderRule(starve_limit=1),
}
DEFAULT_LOADER = "ahead"


@dataclass
class RobEntry:
    block: Block
    index: int
    ready: int = -1
    depth: int = 0


@dataclass
class PortStats:
    pending: int = 0
    served: int = 0
    presented: int = 0
    granted: int = 0
    double: int = 0
    lost_read: int = 0
    lost_loader: int = 0

    @property
    def service(self):
        return self.served / self.pending if self.pending else 1.0

    @property
    def entry_service(self):
        return self.granted / self.presented if self.presented else 1.0


# DEPTH PARTITION
class DepthPartition:
    def __init__(self, cfg, tile, presented=PRESENTED, dist_entries=DIST_ENTRIES,
                 loader=LOADER_RULES[DEFAULT_LOADER], rotate=True, first_path=True):
        self.cfg = cfg
        self.rotate = rotate
        self.first_path = first_path
        self.rows = cfg.window_rows
        self.tile = tile
        self.presented = presented
        self.dist_entries = dist_entries
        self.queues = [[] for _ in range(PORTS)]
        self.memory = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.port_stats = [PortStats() for _ in range(PORTS)]
        self.conflict_cycles = 0
        self.reads = 0
        self.responses = Delay()
        self.credits = Delay()

        # loader
        self.rule = loader
        self.fifo = deque()
        self.slots = []          # in arrival order
        self.in_frame = False
        self.armed = True        # the first frame-start header restarts the window at once
        self.row = 0
        self.col = 0
        self.starve = 0
        self.row_writes = {}
        self.rows_loaded = 0
        self.release = 0
        self.dl_credits = Delay()
        self.loader_writes = 0
        self.loader_lost = 0     # cycles with a ready beat and no write
        self.loader_forced = 0   # writes that took a bank from reads
        self.loader_held = 0     # cycles with the sequencer held by the window
        self.last_row_cycle = -1

    def enqueue(self, port, seq, u, v, arrival):
        bank, addr = self.tile(u, v, self.rows)
        queue = self.queues[port]
        if len(queue) >= QUEUE_DEPTH:
            raise RuntimeError(f"request queue {port} overflow")
        queue.append(Entry(port, seq, bank, addr, u & 7, arrival))

    # A restart drops the ready beats of the old frame. Beats not yet
    # sequenced stay, to be discarded or to start the next frame.
    def restart(self, cycle):
        for slot in [slot for slot in self.slots if slot.ready >= 0]:
            self.drop(slot, cycle)
        self.rows_loaded = 0
        self.row_writes = {}
        self.in_frame = False
        self.armed = True
        self.row = 0
        self.col = 0
        self.starve = 0

    def drop(self, slot, cycle):
        self.slots.remove(slot)
        self.dl_credits.push(cycle + DROP_TO_CREDIT, 1)

    # SEQUENCER
    # One beat a cycle, oldest first, becomes ready in the next cycle.
    def loader_sequence(self, cycle):
        waiting = [slot for slot in self.slots if slot.ready < 0 and slot.waiting <= cycle]
        if not waiting:
            return
        head = waiting[0]
        if head.sof:
            if not self.armed:
                return
            self.in_frame = True
            self.armed = False
        elif not self.in_frame or self.row >= self.cfg.frame_h:
            self.drop(head, cycle)
            return
        elif self.row >= self.release + self.rows:
            self.loader_held += 1
            return
        head.row = self.row
        head.bank, head.addr = self.tile(self.col * 8, self.row, self.rows)
        head.ready = cycle + 1
        self.col += 1
        if self.col * 8 >= self.cfg.frame_w:
            self.col = 0
            self.row += 1

    def loader_intake(self, cycle):
        while self.fifo:
            sof, data = self.fifo.popleft()
            if len(self.slots) >= LOADER_SLOTS:
                raise RuntimeError("depth loader slot overflow")
            self.slots.append(Slot(sof, data, waiting=cycle + 1))

    # WRITE CHOICE
    def loader_choice(self, busy, cycle):
        ready = [slot for slot in self.slots if 0 <= slot.ready <= cycle]
        if not ready:
            self.starve = 0
            return None
        rule = self.rule
        oldest = ready[0]
        forced = (rule.ahead
                  or self.starve >= rule.starve_limit
                  or 0 < rule.full_level <= len(self.slots))
        if forced:
            write = oldest
        else:
            free = [slot for slot in (ready if rule.any_beat else ready[:1]) if not busy[slot.bank]]
            write = free[0] if free else None
        if write is oldest or not busy[oldest.bank]:
            self.starve = 0
        else:
            self.starve += 1
        if write is None:
            self.loader_lost += 1
        elif busy[write.bank]:
            self.loader_forced += 1
        return write

    def loader_write(self, slot, cycle):
        self.slots.remove(slot)
        self.dl_credits.push(cycle + WRITE_TO_CREDIT, 1)
        self.memory[slot.bank][slot.addr] = slot.data
        self.loader_writes += 1
        self.row_writes[slot.row] = self.row_writes.get(slot.row, 0) + 1
        while self.row_writes.get(self.rows_loaded, 0) * 8 == self.cfg.frame_w:
            self.rows_loaded += 1
            self.last_row_cycle = cycle

    def priority(self, candidate, cycle):
        arrival, port, path, _ = candidate
        if self.rotate:
            port = (port - cycle) % PORTS
        if self.first_path:
            return path, arrival, port
        return arrival, port, path

    def arbitrate(self, cycle):
        candidates = [[] for _ in range(BANKS)]
        presented_ports = []
        for port, queue in enumerate(self.queues):
            # entries granted two cycles ago have left the queue
            queue[:] = [e for e in queue if e.granted < 0 or e.granted >= cycle - 1]
            dist = [e for e in queue if e.arrival <= cycle - 1][:self.dist_entries]
            shown = [e for e in dist if e.granted < 0][:self.presented]
            if shown:
                presented_ports.append(port)
                self.port_stats[port].pending += 1
                self.port_stats[port].presented += len(shown)
            for path, entry in enumerate(shown):
                candidates[entry.bank].append((entry.arrival, port, path, entry))

        busy = [bool(c) for c in candidates]
        write = self.loader_choice(busy, cycle)
        self.loader_sequence(cycle)
        self.loader_intake(cycle)

        grants = [0] * PORTS
        conflict = False
        for bank in range(BANKS):
            cands = candidates[bank]
            if write is not None and write.bank == bank:
                if cands:
                    conflict = True
                    for _, port, _, _ in cands:
                        self.port_stats[port].lost_loader += 1
                self.loader_write(write, cycle)
                continue
            if not cands:
                continue
            winner = min(cands, key=lambda c: self.priority(c, cycle))[3]
            word = self.memory[bank][winner.addr]
            self.reads += 1
            for _, port, path, entry in cands:
                if entry.addr != winner.addr:
                    self.port_stats[port].lost_read += 1
                    conflict = True
                    continue
                entry.granted = cycle
                grants[port] += 1
                depth = (word >> (16 * entry.offset)) & 0xFFFF
                self.responses.push(cycle + GRANT_TO_RESPONSE, (port, path, entry.seq, depth))
                self.credits.push(cycle + GRANT_TO_CREDIT, port)

        for port in presented_ports:
            stats = self.port_stats[port]
            stats.granted += grants[port]
            if grants[port]:
                stats.served += 1
            if grants[port] > 1:
                stats.double += 1
        if conflict:
            self.conflict_cycles += 1


# LANE
class Pipe:
    def __init__(self):
        self.front = deque()
        self.rob = deque()
        self.update = deque()
        self.by_seq = {}
        self.credits = QUEUE_DEPTH
        self.next_seq = 0
        self.credit_stall = 0
        self.rob_stall = 0
        self.write_stall = 0


class Lane:
    def __init__(self, engine, index):
        self.engine = engine
        self.index = index
        self.pipes = [Pipe() for _ in range(PIPES)]
        self.ld_buffer = deque()
        self.load_block = None
        self.load_count = 0
        self.read_block = None
        self.read_ptr = 0
        self.grants = 0
        self.blocks = deque()      # blocks in load order not yet written back
        self.write_block = None
        self.drain_block = None
        self.drain_ptr = 0
        self.dn_credits = DN_CREDITS
        self.stall_load = 0
        self.stall_admit = 0
        self.stall_front = 0
        self.busy_reads = 0

    def take_response(self, pipe, seq, depth, cycle):
        entry = self.pipes[pipe].by_seq.pop(seq)
        entry.ready = cycle
        entry.depth = depth
        entry.block.responses += 1
        self.check_done(entry.block, cycle)

    def check_done(self, block, cycle):
        if block.done < 0 and block.issued == voxel.BLOCK_VOXELS and block.responses == block.requests:
            block.done = cycle
            self.engine.done_events.push(cycle + SIDEBAND_DELAY, block)

    def step(self, cycle):
        engine = self.engine

        # write stage
        for pipe in self.pipes:
            if not pipe.update or pipe.update[0][0] > cycle:
                continue
            block = pipe.update[0][1]
            if self.write_block is None and self.blocks and self.blocks[0] is block:
                self.write_block = block
            if self.write_block is not block:
                pipe.write_stall += 1
                continue
            pipe.update.popleft()
            block.written_count += 1
            if block.written_count == voxel.BLOCK_VOXELS:
                block.written = cycle
                engine.wb_events.push(cycle + SIDEBAND_DELAY, block)

        # write to drain
        written = self.write_block is not None and 0 <= self.write_block.written < cycle
        if written and self.drain_block is None:
            self.drain_block = self.write_block
            self.drain_ptr = 0
            self.blocks.popleft()
            self.write_block = None

        # retire
        for pipe in self.pipes:
            if not pipe.rob or len(pipe.update) >= UPDATE_ENTRIES:
                continue
            head = pipe.rob[0]
            if head.ready < 0 or head.ready > cycle:
                continue
            pipe.rob.popleft()
            block = head.block
            proj = block.projections[head.index]
            old = block.voxels[head.index]
            if proj.request:
                old = voxel.update(engine.cfg, old, proj.zh, head.depth)
            block.result[head.index] = old
            pipe.update.append((cycle + UPDATE_LATENCY, block))

        # drain
        if self.drain_block is not None and self.dn_credits > 0:
            block = self.drain_block
            engine.dn_links[self.index].push(cycle + LINK_DELAY, (block, self.drain_ptr))
            self.dn_credits -= 1
            self.drain_ptr += 1
            if self.drain_ptr == WORDS:
                self.drain_block = None

        # issue
        for number, pipe in enumerate(self.pipes):
            if not pipe.front or pipe.front[0][0] > cycle:
                continue
            _, block, index = pipe.front[0]
            proj = block.projections[index]
            if len(pipe.rob) >= ROB_ENTRIES:
                pipe.rob_stall += 1
                continue
            if proj.request and pipe.credits == 0:
                pipe.credit_stall += 1
                continue
            pipe.front.popleft()
            entry = RobEntry(block, index)
            seq = pipe.next_seq
            pipe.next_seq = (seq + 1) % ROB_ENTRIES
            if proj.request:
                pipe.credits -= 1
                pipe.by_seq[seq] = entry
                block.requests += 1
                engine.requests.push(cycle + REQUEST_TO_QUEUE,
                                     (2 * self.index + number, seq, proj.u, proj.v))
            else:
                entry.ready = cycle
            pipe.rob.append(entry)
            block.issued += 1
            self.check_done(block, cycle)

        # read
        if self.read_block is None and self.load_block is not None and 0 <= self.load_block.loaded < cycle:
            self.read_block = self.load_block
            self.read_ptr = 0
            self.load_block = None
            self.load_count = 0
        block = self.read_block
        if block is None:
            if self.load_block is not None or self.ld_buffer or engine.lane_queue[self.index]:
                self.stall_load += 1
        elif block.lane_seq >= self.grants:
            self.stall_admit += 1
        elif any(len(pipe.front) >= FRONT_ENTRIES for pipe in self.pipes):
            self.stall_front += 1
        else:
            if self.read_ptr == 0:
                block.read_start = cycle
            beat, pair = divmod(self.read_ptr, 4)
            for number, pipe in enumerate(self.pipes):
                pipe.front.append((cycle + PROJECT_LATENCY, block, beat * 8 + 2 * pair + number))
            self.read_ptr += 1
            self.busy_reads += 1
            if self.read_ptr == WORDS:
                block.read_end = cycle
                self.read_block = None

        # load
        if self.ld_buffer:
            block, word = self.ld_buffer[0]
            if word == 0 and self.load_block is None:
                self.load_block = block
                self.load_count = 0
                self.blocks.append(block)
            if self.load_block is block and self.load_count == word:
                self.ld_buffer.popleft()
                self.load_count += 1
                engine.ld_credit_links[self.index].push(cycle + LINK_DELAY, 1)
                if self.load_count == WORDS:
                    block.loaded = cycle


# TOP
class Engine:
    def __init__(self, config_words, headers, depth_beats, voxels_of, hash_name=DEFAULT_HASH,
                 presented=PRESENTED, dist_entries=DIST_ENTRIES, loader=LOADER_RULES[DEFAULT_LOADER],
                 rotate=True, first_path=True):
        self.cfg = voxel.Config.from_words(config_words)
        self.rows = self.cfg.window_rows
        self.hash_name = hash_name
        self.depth = DepthPartition(self.cfg, HASHES[hash_name], presented, dist_entries, loader,
                                    rotate, first_path)
        self.lanes = [Lane(self, k) for k in range(LANES)]

        self.blocks = []
        lane_counts = [0] * LANES
        for number, word in enumerate(headers):
            header = voxel.Header.decode(word)
            lane = number % LANES
            block = Block(number, lane, header, voxels_of(header), lane_seq=lane_counts[lane])
            block.result = [0] * voxel.BLOCK_VOXELS
            lane_counts[lane] += 1
            self.blocks.append(block)
        if self.blocks:
            self.blocks[0].header.flag = 1
        self.lane_queue = [deque(b for b in self.blocks if b.lane == k) for k in range(LANES)]
        self.depth_beats = list(depth_beats)
        self.frame_beats = self.cfg.frame_w // 8 * self.cfg.frame_h

        # channels
        self.requests = Delay()
        self.done_events = Delay()
        self.wb_events = Delay()
        self.grant_links = [Delay() for _ in range(LANES)]
        self.ld_links = [Delay() for _ in range(LANES)]
        self.ld_credit_links = [Delay() for _ in range(LANES)]
        self.dn_links = [Delay() for _ in range(LANES)]
        self.dn_credit_links = [Delay() for _ in range(LANES)]
        self.dl_link = Delay()
        self.release_link = Delay()
        self.rows_link = Delay()

        # block input
        self.bi_ready = [True] * LANES
        self.beat_ptr = [0] * LANES
        self.next_header = 0
        self.last_lane = LANES - 1
        self.stage = [deque() for _ in range(LANES)]
        self.ld_credits = [LD_CREDITS] * LANES

        # dispatcher
        self.captured = []
        self.reserved = []
        self.release_row = 0
        self.last_captured_vlo = None
        self.rows_seen = 0
        self.to_admit = [deque() for _ in range(LANES)]
        self.wb_count = 0
        self.frame_hold = None
        self.restarts = 0
        self.first_admission = -1

        # depth input
        self.depth_ptr = 0
        self.depth_frames = 0
        self.di_credits = DL_CREDITS

        # output
        self.out_fifo = [deque() for _ in range(LANES)]
        self.out_lane = LANES - 1
        self.first_accept = -1
        self.last_output = -1
        self.cycle = 0

    # DISPATCHER
    def capture(self, block, cycle):
        header = block.header
        err = (header.v_lo < self.release_row
               or header.v_hi - header.v_lo >= self.rows
               or header.v_hi < header.v_lo
               or header.v_hi >= self.cfg.frame_h
               or any(header.v_lo + self.rows <= other.header.v_hi
                      for other in self.reserved if not other.err))
        block.err = err
        block.captured = cycle
        block.projections = voxel.project_block(self.cfg, header, err)
        self.captured.append(block)
        self.to_admit[block.lane].append(block)
        self.reserved.append(block)
        if not err:
            self.last_captured_vlo = header.v_lo

    def update_release(self):
        rows = [b.header.v_lo for b in self.reserved if not b.err]
        if rows:
            self.release_row = min(rows)
        elif self.last_captured_vlo is not None:
            self.release_row = self.last_captured_vlo

    def tracked(self, lane):
        return sum(1 for b in self.reserved if b.lane == lane)

    def admit(self, cycle):
        for lane in range(LANES):
            queue = self.to_admit[lane]
            if not queue:
                continue
            block = queue[0]
            if block.err or block.header.v_hi < self.rows_seen:
                queue.popleft()
                block.granted = cycle
                if self.first_admission < 0:
                    self.first_admission = cycle
                self.grant_links[lane].push(cycle + LINK_DELAY, block)

    # SOURCE
    def next_beat(self, lane):
        queue = self.lane_queue[lane]
        if not queue:
            return None
        block = queue[0]
        beat = self.beat_ptr[lane]
        if beat == 0 and block.number != self.next_header:
            return None
        return block, beat

    def header_allowed(self, lane):
        return self.frame_hold is None and self.tracked(lane) < TRACKED_BLOCKS

    def step(self, cycle):
        depth = self.depth

        # deliveries
        for port, seq, u, v in self.requests.pop(cycle):
            depth.enqueue(port, seq, u, v, cycle)
        for port, path, seq, value in depth.responses.pop(cycle):
            self.lanes[port // 2].take_response(port % 2, seq, value, cycle)
        for port in depth.credits.pop(cycle):
            self.lanes[port // 2].pipes[port % 2].credits += 1
        for item in self.dl_link.pop(cycle):
            depth.fifo.append(item)
        for _ in depth.dl_credits.pop(cycle):
            self.di_credits += 1
        for value in self.release_link.pop(cycle):
            depth.release = value
        for value in self.rows_link.pop(cycle):
            self.rows_seen = value
        for block in self.done_events.pop(cycle):
            self.reserved.remove(block)
        for block in self.wb_events.pop(cycle):
            self.wb_count += 1
        for lane in self.lanes:
            k = lane.index
            lane.ld_buffer.extend(self.ld_links[k].pop(cycle))
            self.ld_credits[k] += len(self.ld_credit_links[k].pop(cycle))
            lane.grants += len(self.grant_links[k].pop(cycle))
            lane.dn_credits += sum(self.dn_credit_links[k].pop(cycle))
            self.out_fifo[k].extend(self.dn_links[k].pop(cycle))

        # depth partition and lanes
        depth.arbitrate(cycle)
        for lane in self.lanes:
            lane.step(cycle)

        # output stream
        for offset in range(1, LANES + 1):
            k = (self.out_lane + offset) % LANES
            if len(self.out_fifo[k]) >= 4:
                words = [self.out_fifo[k].popleft() for _ in range(4)]
                block = words[0][0]
                block.out_beats.append(cycle)
                self.dn_credit_links[k].push(cycle + LINK_DELAY, 4)
                self.out_lane = k
                self.last_output = cycle
                if len(block.out_beats) == voxel.BEATS:
                    block.out_done = cycle
                break

        # frame start hold
        if self.frame_hold is not None and self.wb_count == self.frame_hold.number:
            self.restarts += 1
            depth.restart(cycle)
            # rows_loaded values still in flight belong to the old frame
            self.rows_link = Delay()
            self.rows_seen = 0
            self.release_row = 0
            self.last_captured_vlo = None
            self.capture(self.frame_hold, cycle)
            self.frame_hold = None

        # block input stream
        for offset in range(1, LANES + 1):
            k = (self.last_lane + offset) % LANES
            if not self.bi_ready[k]:
                continue
            beat = self.next_beat(k)
            if beat is None:
                continue
            block, index = beat
            if self.first_accept < 0:
                self.first_accept = cycle
            if index == 0:
                self.next_header += 1
                if block.header.flag and self.captured:
                    self.frame_hold = block
                else:
                    self.capture(block, cycle)
            for pair in range(4):
                self.stage[k].append((block, index * 4 + pair))
            self.beat_ptr[k] += 1
            if self.beat_ptr[k] == voxel.BEATS:
                self.beat_ptr[k] = 0
                self.lane_queue[k].popleft()
            self.last_lane = k
            break

        for k in range(LANES):
            stage = self.stage[k]
            if stage and self.ld_credits[k] > 0 and stage[0][0] is not self.frame_hold:
                self.ld_links[k].push(cycle + LINK_DELAY, stage.popleft())
                self.ld_credits[k] -= 1

        # depth input stream
        sof = self.depth_ptr % self.frame_beats == 0
        held = sof and 0 < self.depth_frames > self.restarts
        if self.di_credits > 0 and self.depth_ptr < len(self.depth_beats) and not held:
            if self.first_accept < 0:
                self.first_accept = cycle
            self.dl_link.push(cycle + DEPTH_LINK_DELAY, (sof, self.depth_beats[self.depth_ptr]))
            self.depth_ptr += 1
            self.depth_frames += sof
            self.di_credits -= 1

        # dispatcher
        self.admit(cycle)
        self.update_release()
        self.release_link.push(cycle + SIDEBAND_DELAY, self.release_row)
        self.rows_link.push(cycle + SIDEBAND_DELAY, depth.rows_loaded)

        # registered ready
        for k in range(LANES):
            room = len(self.stage[k]) <= STAGE_WORDS - 4
            beat = self.next_beat(k)
            if beat is not None and beat[1] == 0:
                room = room and self.header_allowed(k)
            self.bi_ready[k] = room

    def finished(self):
        return all(b.out_done >= 0 for b in self.blocks)

    def run(self, limit=200000):
        for cycle in range(limit):
            self.cycle = cycle
            self.step(cycle)
            if self.finished():
                return cycle
        raise RuntimeError(f"workload not finished in {limit} cycles")

    def total_cycles(self):
        return self.last_output - self.first_accept + 1
