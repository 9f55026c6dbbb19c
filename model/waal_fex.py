"""Reference model of Waal-FEX as seen at its ports and through its register ring."""

import bisect

CORE_PERIOD_PS = 12500
APPLY_BOUND_PS = 2_000_000
COUNTER_MAX = 0xFFFF
IDENT = 0x57460001
DIVIDERS = 4

# Latency buffer: crossings held (the base's 32, or 64 in L64) and the slots kept clear of the
# write slot for a readout
DEPTH = 32
READOUT_MARGIN = 5

# Top node registers
REG_IDENT = 0x00
REG_LATENCY = 0x01
REG_LINK_ENABLE = 0x02
REG_STATE = 0x03
COUNTER_BASE = 0x10
COUNTER_NAMES = [
    "WORDS_DROPPED",
    "FIFO_OVERFLOWS",
    "REALIGNS",
    "CROSSINGS_SUPPRESSED",
    "CANDIDATES_DROPPED",
    "ACCEPTS_TOO_CLOSE",
    "ACCEPTS_EARLY",
    "READOUTS",
    "READOUTS_INCOMPLETE",
]
WORDS_DROPPED, FIFO_OVERFLOWS, REALIGNS, CROSSINGS_SUPPRESSED, CANDIDATES_DROPPED, \
    ACCEPTS_TOO_CLOSE, ACCEPTS_EARLY, READOUTS, READOUTS_INCOMPLETE = range(9)

# Engine node registers: (width, reset)
ENGINE_REGS = [(10, 8)] * 4 + [(12, 64)] + [(8, 16)] * 4 + [(8, 0), (8, 255)]
REG_ENGINE_INFO = 0x0B
DEFAULT_ENGINE = tuple(reset for _, reset in ENGINE_REGS)
DEFAULT_TOP = (16, 0xF)


def ident(depth=DEPTH):
    # A derivative shows its depth in bits 15:8, which read 0 on the base
    return IDENT if depth == DEPTH else IDENT | depth << 8


def clip_latency(value, depth=DEPTH):
    return min(max(value & (depth - 1), 1), depth - READOUT_MARGIN)


# Cluster engine function

def quotient(numerator, divisor):
    return min((32 * numerator) // divisor, 31)


def signed_offset(numerator, divisor):
    magnitude = quotient(abs(numerator), divisor)
    value = -magnitude if numerator < 0 else magnitude
    return value & 0x3F


def engine_candidates(energy, engine, config):
    """energy[column][layer][eta] for the crossing; returns the two seeds' results."""
    noise = config[0:4]
    seed_threshold = config[4]
    weights = config[5:9]
    fraction_cut = config[9]
    isolation_cut = config[10]
    results = []
    for seed in range(2):
        seed_eta = 2 + seed

        def cell(layer, dc, de):
            return energy[engine + 2 + dc][layer][seed_eta + de]

        member = {}
        for layer in range(4):
            for dc in (-1, 0, 1):
                for de in (-1, 0, 1):
                    above = cell(layer, dc, de) > noise[layer]
                    member[(layer, dc, de)] = above and abs(dc) + abs(de) <= 1
        changed = True
        while changed:
            changed = False
            for layer in range(4):
                for dc in (-1, 1):
                    for de in (-1, 1):
                        key = (layer, dc, de)
                        if member[key] or cell(layer, dc, de) <= noise[layer]:
                            continue
                        touches = member[(layer, dc, 0)] or member[(layer, 0, de)]
                        if layer > 0 and member[(layer - 1, dc, de)]:
                            touches = True
                        if layer < 3 and member[(layer + 1, dc, de)]:
                            touches = True
                        if touches:
                            member[key] = True
                            changed = True

        layer_sum = [0] * 4
        eta_difference = [0] * 4
        phi_difference = [0] * 4
        for layer in range(4):
            for dc in (-1, 0, 1):
                for de in (-1, 0, 1):
                    if member[(layer, dc, de)]:
                        value = cell(layer, dc, de)
                        layer_sum[layer] += value
                        eta_difference[layer] += de * value
                        phi_difference[layer] += dc * value
        total = sum(layer_sum)
        weighted = sum(w * s for w, s in zip(weights, layer_sum))
        eta_numerator = sum(w * d for w, d in zip(weights, eta_difference))
        phi_numerator = sum(w * d for w, d in zip(weights, phi_difference))
        tower = sum(cell(layer, 0, 0) for layer in range(4))
        ring = 0
        for dc in range(-2, 3):
            for de in range(-2, 3):
                if max(abs(dc), abs(de)) == 2:
                    ring += sum(energy[engine + 2 + dc][layer][seed_eta + de] for layer in range(4))
        valid = tower > seed_threshold and total > 0 and weighted > 0
        passes = 256 * layer_sum[1] >= fraction_cut * total and 16 * ring <= isolation_cut * total
        candidate = valid and passes
        result = {"valid": candidate, "energy": total, "tower": tower, "seed_valid": valid,
                  "front": layer_sum[1], "ring": ring, "layer_sum": layer_sum}
        # A valid seed that fails a cut keeps its quotient fields at the engine's outputs
        if valid:
            result["eta"] = signed_offset(eta_numerator, weighted)
            result["phi"] = signed_offset(phi_numerator, weighted)
            result["fraction"] = quotient(layer_sum[1], total)
        results.append(result)
    return results


def object_word(candidate, engine, seed):
    return (min(candidate["energy"], 4095) | engine << 12 | seed << 14 | candidate["eta"] << 15
            | candidate["phi"] << 21 | candidate["fraction"] << 27)


def seed_towers(energy):
    return [[sum(energy[engine + 2][layer][2 + seed] for layer in range(4)) for seed in range(2)]
            for engine in range(4)]


def crossing_objects(energy, previous, following, engines_config):
    """Objects of a crossing whose neighbours' energies are known; returns (words, dropped)."""
    towers = seed_towers(energy)
    towers_before = seed_towers(previous)
    towers_after = seed_towers(following)
    survivors = []
    for engine in range(4):
        results = engine_candidates(energy, engine, engines_config[engine])
        for seed in range(2):
            candidate = results[seed]
            if not candidate["valid"]:
                continue
            tower = towers[engine][seed]
            if tower > towers_before[engine][seed] and tower >= towers_after[engine][seed]:
                survivors.append((-candidate["energy"], engine, seed, candidate))
    survivors.sort(key=lambda item: item[:3])
    words = [object_word(item[3], item[1], item[2]) for item in survivors[:4]]
    return words, max(len(survivors) - 4, 0)


def column_energies(words, link_enable):
    """Bus energies of one column: [layer][eta]."""
    result = []
    for link in range(4):
        word = words[link] if link_enable >> link & 1 else 0
        result.append([(word >> (10 * eta)) & 0x3FF for eta in range(6)])
    return result


def sequence(word):
    return (word >> 60) & 0xF


def ahead(a, b):
    return 1 <= (a - b) % 16 <= 7


# Register ring

class RingNode:
    def __init__(self, address, depth=DEPTH):
        self.address = address
        self.depth = depth
        self.reset()

    def reset(self):
        self.out_valid = 0
        self.out_data = 0
        self.out_record = None
        self.ignoring = True
        self.previous_valid = 0
        self.index = None
        self.frame = None
        if self.address == 0:
            self.registers = {REG_LATENCY: DEFAULT_TOP[0], REG_LINK_ENABLE: DEFAULT_TOP[1]}
        else:
            self.registers = {index: value for index, value in enumerate(DEFAULT_ENGINE)}

    def register_kind(self, register):
        if self.address == 0:
            if register in (REG_LATENCY, REG_LINK_ENABLE):
                return "rw"
            if register in (REG_IDENT, REG_STATE) or COUNTER_BASE <= register < COUNTER_BASE + 9:
                return "ro"
            return None
        if register < len(ENGINE_REGS):
            return "rw"
        if register == REG_ENGINE_INFO:
            return "ro"
        return None

    def addressed(self, node_address, command):
        if self.address == 0:
            return node_address == 0
        if node_address == self.address:
            return True
        return node_address == 7 and command == 0

    def write(self, register, value):
        if self.address == 0:
            if register == REG_LATENCY:
                self.registers[register] = clip_latency(value, self.depth)
            else:
                self.registers[register] = value & 0xF
        else:
            width = ENGINE_REGS[register][0]
            self.registers[register] = value & ((1 << width) - 1)

    def applied_set(self):
        if self.address == 0:
            return (self.registers[REG_LATENCY], self.registers[REG_LINK_ENABLE])
        return tuple(self.registers[index] for index in range(len(ENGINE_REGS)))


class Record:
    """One ring byte as it travels; read data and error flags are written into it."""

    def __init__(self, valid, data, cycle):
        self.valid = valid
        self.data = data
        self.cycle = cycle
        self.replaced = False
        self.status_read = None
        self.engine_info = None


class Ring:
    def __init__(self, chip):
        self.chip = chip
        self.nodes = [RingNode(address, chip.depth) for address in range(5)]
        self.in_reset = True
        self.active_from = None
        self.generation = 0
        self.last_applied = (DEFAULT_TOP, tuple([DEFAULT_ENGINE] * 4))
        self.pending_loads = []
        self.outputs = {}

    def assert_reset(self, time):
        self.in_reset = True
        self.active_from = None
        for node in self.nodes:
            node.reset()
        self.generation = 0
        self.pending_loads = []
        self.last_applied = (DEFAULT_TOP, tuple([DEFAULT_ENGINE] * 4))
        self.chip.ring_reset_event(time)

    def edge(self, cycle, in_valid, in_data):
        if self.in_reset and (self.active_from is None or cycle < self.active_from):
            self.outputs[cycle] = ("reset", None)
            return
        self.in_reset = False
        inputs = [Record(in_valid, in_data, cycle)]
        for node in self.nodes[:-1]:
            inputs.append(node.out_record)
        for node, record in zip(self.nodes, inputs):
            self.node_edge(node, record, cycle)
        for load_cycle in list(self.pending_loads):
            if load_cycle == cycle:
                self.pending_loads.remove(load_cycle)
                self.apply_load(cycle)
        self.outputs[cycle] = ("record", self.nodes[-1].out_record)

    def node_edge(self, node, record, cycle):
        if record is None:
            record = Record(0, 0, cycle)
        valid = record.valid
        if node.ignoring:
            # After its reset a node sends valid low until it has sampled valid low
            if not valid:
                node.ignoring = False
            node.previous_valid = valid
            node.out_record = Record(0, 0, cycle)
            return
        if valid and not node.previous_valid:
            node.index = 0
            node.frame = {"bytes": [record], "error": False}
        elif valid and node.index is not None:
            node.index += 1
            if node.index < 6:
                node.frame["bytes"].append(record)
        else:
            node.index = None
            node.frame = None
        node.previous_valid = valid
        if node.index is not None and node.index < 6:
            self.frame_byte(node, node.index, record, cycle)
        node.out_record = record

    def frame_byte(self, node, index, record, cycle):
        frame = node.frame
        first = frame["bytes"][0]
        command = (first.data >> 3) & 3
        node_address = first.data & 7
        if index == 0:
            return
        if index == 1:
            # Error flag in bit 7 of byte 1, register address in bits 6:0
            arrived_flagged = bool(record.data & 0x80)
            register = record.data & 0x7F
            frame["register"] = register
            error = False
            if node.address == 0 and command == 3:
                error = True
            if node.address == 4 and ((node_address in (5, 6) and command in (0, 1))
                                      or (command == 1 and node_address == 7)):
                error = True
            if not arrived_flagged and command in (0, 1) and node.addressed(node_address, command):
                kind = node.register_kind(register)
                if kind is None or (command == 0 and kind == "ro"):
                    error = True
            if error:
                record.data |= 0x80
            frame["error"] = arrived_flagged or error
            return
        if frame["error"]:
            return
        if command == 1 and node.addressed(node_address, command):
            if index == 2:
                frame["value"] = self.read_value(node, frame["register"], cycle, record)
            value = frame["value"]
            record.data = (value >> (8 * (5 - index))) & 0xFF
            record.replaced = True
            return
        if index == 5:
            data = 0
            for byte in frame["bytes"][2:6]:
                data = data << 8 | byte.data
            if command == 0 and node.addressed(node_address, command):
                node.write(frame["register"], data)
            elif command == 2:
                load_cycle = cycle + 4 - node.address
                if load_cycle not in self.pending_loads:
                    self.pending_loads.append(load_cycle)

    def read_value(self, node, register, cycle, record):
        if node.address == 0:
            if register == REG_IDENT:
                return ident(self.chip.depth)
            if register in (REG_LATENCY, REG_LINK_ENABLE):
                return node.registers[register]
            record.status_read = (register, self.chip.ring_time(cycle))
            return 0
        if register == REG_ENGINE_INFO:
            record.engine_info = node.address - 1
            return node.address - 1 | DIVIDERS << 8
        return node.registers[register]

    def apply_load(self, cycle):
        top = self.nodes[0].applied_set()
        engines = tuple(node.applied_set() for node in self.nodes[1:])
        self.last_applied = (top, engines)
        self.generation = (self.generation + 1) % 4
        self.chip.apply_event(self.chip.ring_time(cycle), self.last_applied)


# Core

class Core:
    def __init__(self, depth=DEPTH):
        self.depth = depth
        self.sram = {}
        self.reset_state()

    def reset_state(self):
        self.fifos = [[] for _ in range(4)]
        self.locked = False
        self.expected = None
        self.crossing_ok = False
        self.run = 0
        self.input_register = None
        self.release_register = None
        self.bus = None
        self.slot = 0
        self.since_advance = 0
        self.complete = [False] * self.depth
        self.readout_until = None
        self.first_column0_edge = None
        self.advances_since_first = 0
        self.written = set()
        self.pending_incomplete = None
        self.readout_slots = []


class Chip:
    """Steps the core at clk edges and the ring at ring_clk edges in time order."""

    def __init__(self, ring_phase_ps, ring_period_ps, table, depth=DEPTH):
        self.ring_phase = ring_phase_ps
        self.ring_period = ring_period_ps
        self.table = table
        self.depth = depth
        self.core = Core(depth)
        self.ring = Ring(self)
        self.core_reset = True
        self.core_active_from = None
        self.running_from = None
        self.refetch_set = None
        self.core_set = []
        self.open_windows = []
        self.releases = []
        self.run_counter = 0
        self.readouts = []
        self.reset_edges = []
        self.release_edges = []
        self.ring_reset_times = []
        self.ring_release_times = []
        self.counter_events = []
        self.state_history = []
        self.writes = {}
        self.accept_log = []
        self.column0_launches = []
        self.held_back = []
        self.advances = []
        self.sequence_errors = []

    def ring_time(self, cycle):
        return self.ring_phase + cycle * self.ring_period

    @staticmethod
    def core_time(edge):
        return edge * CORE_PERIOD_PS + CORE_PERIOD_PS // 2

    def count(self, edge, index, amount=1):
        self.counter_events.append((edge, index, amount, amount))

    # Configuration windows

    def apply_event(self, time, new_set):
        self.open_windows.append({"start": time - CORE_PERIOD_PS, "end": time + APPLY_BOUND_PS,
                                  "load": time, "new": new_set, "reset_during": False})

    def ring_reset_event(self, time):
        # The request of a transfer can fall only after two ring edges have passed the
        # acknowledge, so a ring reset within two ring cycles of the load is during the
        # transfer and keeps the applied set. Later ones may meet an applied set.
        for window in list(self.open_windows):
            if time - window["load"] < 2 * self.ring_period:
                self.open_windows.remove(window)
            else:
                window["reset_during"] = True

    def close_windows(self, time):
        for window in list(self.open_windows):
            if window["end"] <= time:
                self.open_windows.remove(window)
                if window["reset_during"]:
                    if window["new"] not in self.core_set:
                        self.core_set = self.core_set + [window["new"]]
                else:
                    self.core_set = [window["new"]]

    def sets_at(self, time):
        """Possible applied sets, and the set a transition may lead to, at a time."""
        self.close_windows(time)
        possible = list(self.core_set)
        target = None
        for window in self.open_windows:
            if window["start"] <= time:
                target = window["new"]
                if target in possible:
                    possible.remove(target)
                possible.append(target)
        return possible, target

    # Main loop

    def simulate(self, core_lines, ring_lines):
        """core_lines[k]: (rst_n, ring_rst_n, l1a, links); links[i]: (valid, parity, column, crossing)."""
        self.core_lines = core_lines
        self.ring_lines = ring_lines
        self.core_count = len(core_lines)
        events = []
        for edge in range(self.core_count):
            events.append((edge * CORE_PERIOD_PS, 0, edge))
            events.append((self.core_time(edge), 1, edge))
        for cycle in range(len(ring_lines)):
            events.append((self.ring_time(cycle), 2, cycle))
        events.sort()
        previous = (1, 1)
        for time, kind, index in events:
            if kind == 0:
                rst_n, ring_rst_n = core_lines[index][0], core_lines[index][1]
                if rst_n != previous[0]:
                    if rst_n == 0:
                        self.assert_core_reset(index)
                    else:
                        self.core_active_from = index + 2
                        self.release_edges.append(index)
                if ring_rst_n != previous[1]:
                    if ring_rst_n == 0:
                        self.ring.assert_reset(time)
                        self.ring_reset_times.append(time)
                    else:
                        self.ring.active_from = self.first_ring_cycle_after(time) + 2
                        self.ring_release_times.append(self.ring_time(self.ring.active_from))
                previous = (rst_n, ring_rst_n)
            elif kind == 1:
                self.core_edge(index)
            else:
                self.ring.edge(index, *ring_lines[index])
        self.close_windows(float("inf"))

    def first_ring_cycle_after(self, time):
        cycle = max((time - self.ring_phase) // self.ring_period, 0)
        while self.ring_time(cycle) <= time:
            cycle += 1
        if self.ring_time(cycle) - time < 1000 or time - self.ring_time(cycle - 1) < 1000:
            raise ValueError(f"ring reset released too close to a ring edge at {time} ps")
        return cycle

    def assert_core_reset(self, edge):
        self.core_reset = True
        self.core_active_from = None
        self.running_from = None
        self.reset_edges.append(edge)
        self.core.reset_state()
        self.core_set = []
        self.open_windows = []
        self.record_state(edge)

    def record_state(self, edge):
        running = self.running_from is not None and edge >= self.running_from
        state = (1 if running else 0) | (2 if self.core.locked else 0)
        if not self.state_history or self.state_history[-1][1] != state:
            self.state_history.append((edge, state))

    def link_word(self, link, descriptor):
        valid, parity, column, crossing = descriptor
        if not valid:
            return 0
        return parity << 63 | column << 60 | self.table[crossing][link][column]

    def core_edge(self, edge):
        core = self.core
        if self.core_reset:
            if self.core_active_from is None or edge < self.core_active_from:
                return
            self.core_reset = False
            self.running_from = edge + 18
            self.core_set = [self.ring.last_applied]
        rst_n, ring_rst_n, l1a, links = self.core_lines[edge]
        time = self.core_time(edge)
        possible, _ = self.sets_at(time)
        tops = {entry[0] for entry in possible}
        running = edge >= self.running_from

        # Write of the column launched at the previous edge
        if core.bus is not None:
            self.write_column(edge, core.bus)

        # Readout complete bit, one edge after the accept
        if core.pending_incomplete is not None:
            readout = core.pending_incomplete
            readout["incomplete"] = not core.complete[readout["slot"]]
            if readout["incomplete"]:
                self.count(edge, READOUTS_INCOMPLETE)
            core.pending_incomplete = None

        # Bus launch and slot counter
        launched = core.release_register
        # n counts the cycles since the last advance up to this edge, one more than the register
        advance = False
        if launched is not None and launched["column"] == 0:
            advance = core.since_advance + 1 >= 4
            self.column0_launches.append((edge, core.since_advance + 1, advance))
            core.since_advance = 0
        elif core.since_advance == 7:
            advance = True
            core.since_advance = 0
        else:
            core.since_advance += 1
        if advance:
            core.slot = (core.slot + 1) % self.depth
            self.advances.append((edge, core.slot))
            core.complete[core.slot] = False
            if core.first_column0_edge is not None:
                core.advances_since_first += 1
        core.bus = None
        if launched is not None:
            core.bus = launched
            launched["slot"] = core.slot
            launched["launch"] = edge
            if launched["column"] == 0:
                launched["sets"], launched["target"] = possible, self.sets_at(time)[1]
                if core.first_column0_edge is None:
                    core.first_column0_edge = edge

        # Accept
        if l1a:
            self.accept(edge, tops, running)

        # Aligner
        release = None
        if running and core.input_register is not None:
            link_enable = next(iter(tops))[1]
            if len({top[1] for top in tops}) != 1:
                if any(valid for valid, _ in core.input_register) or any(core.fifos):
                    raise ValueError(f"link words at edge {edge} while LINK_ENABLE may change")
            release = self.align(edge, core.input_register, link_enable)
        core.release_register = release

        # Input register
        core.input_register = [(links[link][0], self.link_word(link, links[link]))
                               for link in range(4)]
        self.record_state(edge)

    def align(self, edge, arrivals, link_enable):
        core = self.core
        enabled = [link for link in range(4) if link_enable >> link & 1]
        for link in range(4):
            if link not in enabled:
                core.fifos[link] = []
        if not enabled:
            self.hunt()
            return None

        # Overflow
        overflowed = [link for link in enabled if arrivals[link][0] and len(core.fifos[link]) == 4]
        for link in enabled:
            if arrivals[link][0] and link not in overflowed:
                core.fifos[link].append(arrivals[link][1])
        if overflowed:
            for link in overflowed:
                core.fifos[link] = []
            self.count(edge, FIFO_OVERFLOWS, len(overflowed))
            self.hunt()
            return None

        # Excess depth
        if all(len(core.fifos[link]) >= 2 for link in enabled):
            for link in range(4):
                core.fifos[link] = []
            self.count(edge, REALIGNS)
            self.hunt()
            return None

        # Drop
        heads = {link: sequence(core.fifos[link][0]) for link in enabled if core.fifos[link]}
        dropped = [link for link in heads
                   if any(ahead(heads[other], heads[link]) for other in heads if other != link)]
        if dropped:
            for link in dropped:
                core.fifos[link].pop(0)
            self.count(edge, WORDS_DROPPED, len(dropped))
            self.hunt()
            return None

        # Release or discard
        if len(heads) == len(enabled) and len(set(heads.values())) == 1:
            seq = next(iter(heads.values()))
            if core.locked:
                if seq == core.expected:
                    return self.release(edge, seq, enabled, link_enable, False)
                self.sequence_errors.append(edge)
                self.count(edge, REALIGNS)
                self.hunt()
            if seq & 7 == 0:
                return self.release(edge, seq, enabled, link_enable, True)
            for link in enabled:
                core.fifos[link].pop(0)
            return None

        # Stall
        if core.locked:
            self.count(edge, REALIGNS)
            self.hunt()
        return None

    def hunt(self):
        self.core.locked = False
        self.core.crossing_ok = False

    def release(self, edge, seq, enabled, link_enable, starts_run):
        core = self.core
        words = [0] * 4
        for link in enabled:
            words[link] = core.fifos[link].pop(0)
        if starts_run:
            self.run_counter += 1
            core.run = self.run_counter
            core.locked = True
        column = seq & 7
        if column == 0:
            core.crossing_ok = True
        core.expected = (seq + 1) % 16
        record = {"edge": edge, "run": core.run, "seq": seq, "column": column, "words": words,
                  "link_enable": link_enable, "complete": column == 7 and core.crossing_ok}
        self.releases.append(record)
        return record

    def write_column(self, edge, bus):
        core = self.core
        words = []
        for link in range(4):
            if bus["link_enable"] >> link & 1:
                words.append(bus["words"][link])
            else:
                words.append((bus["seq"] >> 3) << 63 | bus["column"] << 60)
        # A column launched into the slot being read before the readout has latched its
        # address for the last time is not written, and leaves the complete bit clear
        for accept, slot in core.readout_slots:
            if slot == bus["slot"] and accept + 1 <= bus["launch"] <= accept + 8 + 4 * bus["column"]:
                self.held_back.append((bus["launch"], bus["column"], slot, accept))
                return
        address = bus["slot"] * 8 + bus["column"]
        core.sram[address] = words
        core.written.add(address)
        self.writes.setdefault(address, []).append(edge)
        if bus["complete"]:
            core.complete[bus["slot"]] = True

    def accept(self, edge, tops, running):
        core = self.core
        too_close = core.readout_until is not None and edge <= core.readout_until
        latencies = {top[0] for top in tops}
        if len(latencies) != 1:
            raise ValueError(f"accept at edge {edge} while LATENCY may change")
        latency = latencies.pop()
        early = not running or core.first_column0_edge is None or \
            core.advances_since_first < latency
        if too_close:
            self.count(edge, ACCEPTS_TOO_CLOSE)
        if early:
            self.count(edge, ACCEPTS_EARLY)
        if too_close or early:
            self.accept_log.append((edge, "close" if too_close else "early"))
            return
        self.count(edge, READOUTS)
        slot = (core.slot - latency) % self.depth
        words = []
        for index in range(32):
            column, link = divmod(index, 4)
            address = slot * 8 + column
            if address in core.written:
                words.append((True, core.sram[address][link]))
            else:
                words.append((False, 0))
        readout = {"accept": edge, "slot": slot, "words": words, "incomplete": None}
        self.readouts.append(readout)
        core.pending_incomplete = readout
        core.readout_until = edge + 31
        core.readout_slots = core.readout_slots[-1:] + [(edge, slot)]
        self.accept_log.append((edge, "taken"))

    # Expected outputs

    def reset_between(self, first, last):
        """First core reset assertion edge in [first, last], or None."""
        for edge in self.reset_edges:
            if first <= edge <= last:
                return edge
        return None

    def frames(self):
        """Object frames of every complete crossing, with the sets each may have used."""
        runs = {}
        for record in self.releases:
            runs.setdefault(record["run"], []).append(record)
        frames = []
        for run in runs.values():
            crossings = []
            for record in run:
                if record["column"] == 0:
                    crossings.append([])
                if crossings:
                    crossings[-1].append(record)
            for index, crossing in enumerate(crossings):
                if len(crossing) < 8 or not crossing[7]["complete"]:
                    continue
                start = crossing[7]["edge"] + 13
                cut = self.reset_between(crossing[0]["edge"], start + 7)
                slots = 8 if cut is None else cut - start
                if slots <= 0:
                    continue
                frame = {"start": start, "slots": slots, "last_word_edge": crossing[7]["edge"] - 1,
                         "sets": crossing[0].get("sets"), "target": crossing[0].get("target"),
                         "alternatives": [], "dropped": []}
                following = crossings[index + 1] if index + 1 < len(crossings) else []
                allowed = index >= 1 and len(following) >= 6
                if not allowed:
                    frame["alternatives"] = [[]]
                    frame["dropped"] = [0]
                    frame["suppressed"] = True
                else:
                    energy = [column_energies(r["words"], r["link_enable"]) for r in crossing]
                    previous = [column_energies(r["words"], r["link_enable"])
                                for r in crossings[index - 1]]
                    after = [column_energies(r["words"], r["link_enable"]) for r in following]
                    after += [[[0] * 6 for _ in range(4)]] * (8 - len(after))
                    for config in frame["sets"]:
                        words, dropped = crossing_objects(energy, previous, after, config[1])
                        frame["alternatives"].append(words)
                        frame["dropped"].append(dropped)
                    frame["suppressed"] = False
                frames.append(frame)
        frames.sort(key=lambda frame: frame["start"])
        return frames

    def readout_words(self):
        result = []
        for readout in self.readouts:
            start = readout["accept"] + 8
            cut = self.reset_between(readout["accept"] + 1, start + 31)
            count = 32 if cut is None else cut - start
            if count <= 0:
                continue
            words = []
            for index, (known, value) in enumerate(readout["words"]):
                column = index // 4
                address = readout["slot"] * 8 + column
                later = [edge for edge in self.writes.get(address, [])
                         if readout["accept"] < edge <= readout["accept"] + 9 + 4 * column]
                words.append((known and not later, value))
            result.append({"start": start, "count": count, "incomplete": readout["incomplete"],
                           "words": words})
        return result

    def counter_history(self, frames):
        """Counter ranges (lo, hi) after each edge where they change."""
        events = list(self.counter_events)
        for frame in frames:
            if frame["suppressed"]:
                events.append((frame["start"], CROSSINGS_SUPPRESSED, 1, 1))
            elif max(frame["dropped"]) > 0:
                events.append((frame["start"], CANDIDATES_DROPPED, min(frame["dropped"]),
                               max(frame["dropped"])))
        for edge in self.reset_edges:
            events.append((edge, None, 0, 0))
        events.sort(key=lambda event: (event[0], event[1] is not None))
        low = [0] * 9
        high = [0] * 9
        history = [(-1, tuple(low), tuple(high))]
        for edge, index, amount_low, amount_high in events:
            if index is None:
                low = [0] * 9
                high = [0] * 9
            else:
                low[index] = min(low[index] + amount_low, COUNTER_MAX)
                high[index] = min(high[index] + amount_high, COUNTER_MAX)
            if history[-1][0] == edge:
                history[-1] = (edge, tuple(low), tuple(high))
            else:
                history.append((edge, tuple(low), tuple(high)))
        return history
