#!/usr/bin/env python3
# Clingfish-VR reference model

PORTS = 256
LANES = 64
TILES = 8
STAGES = 15
SWITCHES = 128
LEVELS = 7
CENTRE_STAGE = 7
SETTINGS_WORDS = 30
SET_ENTRIES = TILES * LANES
BANK_WORDS = 128
STEPS_PER_LEVEL = 256

OP_SET_WRITE = 0x01
OP_SELECT = 0x02
OP_SWAP = 0x03
OP_STATUS = 0x04
COMMAND_BEATS = {OP_SET_WRITE: 65, OP_SELECT: 1, OP_SWAP: 1, OP_STATUS: 1}

OK = 0x00
ERR_OPCODE = 0x01
ERR_LENGTH = 0x02
ERR_SET_BUSY = 0x03
ERR_REPEAT = 0x04
ERR_NO_ROUTE = 0x05
ERR_UNWRITTEN = 0x06
BUSY = 0x07

ROUTE_IDLE = 0
ROUTE_CHECKING = 1
ROUTE_ROUTING = 2
ROUTE_READY = 3
ROUTE_REJECTED = 4
ROUTE_BIST = 5

MASK64 = (1 << 64) - 1


class ModelError(Exception):
    pass


# Benes topology

def level_size(level):
    return PORTS >> level


def input_stage(level):
    return level


def output_stage(level):
    return STAGES - 1 - level


def switch_index(level, subnetwork, local):
    return subnetwork * (level_size(level) // 2) + local


def empty_settings():
    return [[0] * SWITCHES for _ in range(STAGES)]


def apply_network(settings, inputs):
    if len(inputs) != PORTS:
        raise ModelError("network takes %d inputs" % PORTS)
    wires = list(inputs)

    # input stages 0 to 6
    for level in range(CENTRE_STAGE):
        size = level_size(level)
        half = size // 2
        stage = settings[input_stage(level)]
        nxt = [None] * PORTS
        for switch in range(SWITCHES):
            subnetwork, local = divmod(switch, half)
            first, second = wires[2 * switch], wires[2 * switch + 1]
            if stage[switch]:
                first, second = second, first
            nxt[subnetwork * size + local] = first
            nxt[subnetwork * size + half + local] = second
        wires = nxt

    # centre stage
    nxt = [None] * PORTS
    for switch in range(SWITCHES):
        first, second = wires[2 * switch], wires[2 * switch + 1]
        if settings[CENTRE_STAGE][switch]:
            first, second = second, first
        nxt[2 * switch] = first
        nxt[2 * switch + 1] = second
    wires = nxt

    # output stages 8 to 14
    for level in range(CENTRE_STAGE - 1, -1, -1):
        size = level_size(level)
        half = size // 2
        stage = settings[output_stage(level)]
        nxt = [None] * PORTS
        for switch in range(SWITCHES):
            subnetwork, local = divmod(switch, half)
            upper = wires[subnetwork * size + local]
            lower = wires[subnetwork * size + half + local]
            if stage[switch]:
                upper, lower = lower, upper
            nxt[subnetwork * size + 2 * local] = upper
            nxt[subnetwork * size + 2 * local + 1] = lower
        wires = nxt
    return wires


def output_cone(outputs=range(LANES)):
    # Trace the fan-in of the given network outputs back through every stage
    # and return the switches that drive a needed wire, per stage.
    needed = set(outputs)
    cone = [set() for _ in range(STAGES)]
    for level in range(CENTRE_STAGE):
        size = level_size(level)
        half = size // 2
        before = set()
        for position in needed:
            subnetwork, local = divmod(position, size)
            switch = switch_index(level, subnetwork, local // 2)
            cone[output_stage(level)].add(switch)
            before.add(subnetwork * size + local // 2)
            before.add(subnetwork * size + half + local // 2)
        needed = before
    before = set()
    for position in needed:
        cone[CENTRE_STAGE].add(position // 2)
        before.update((position & ~1, position | 1))
    needed = before
    for level in range(CENTRE_STAGE - 1, -1, -1):
        size = level_size(level)
        half = size // 2
        before = set()
        for position in needed:
            subnetwork, local = divmod(position, size)
            switch = switch_index(level, subnetwork, local % half)
            cone[input_stage(level)].add(switch)
            before.update((2 * switch, 2 * switch + 1))
        needed = before
    return cone


def planned_cone():
    # Switches that the tile builds. Output stage 14-s keeps local switches
    # 0 to 32/2^s-1 of each subnetwork, which gives 32 a stage.
    cone = [set() for _ in range(STAGES)]
    for stage in range(CENTRE_STAGE + 1):
        cone[stage] = set(range(SWITCHES))
    for level in range(CENTRE_STAGE):
        size = level_size(level)
        kept = max(1, 32 >> level)
        for subnetwork in range(PORTS // size):
            for local in range(kept):
                cone[output_stage(level)].add(
                    switch_index(level, subnetwork, local))
    return cone


# Settings words

def settings_words(settings):
    words = []
    for stage in range(STAGES):
        for half in range(2):
            word = 0
            for bit in range(64):
                if settings[stage][64 * half + bit]:
                    word |= 1 << bit
            words.append(word)
    return words


def settings_from_words(words):
    if len(words) != SETTINGS_WORDS:
        raise ModelError("a tile takes %d settings words" % SETTINGS_WORDS)
    settings = empty_settings()
    for address, word in enumerate(words):
        stage, half = divmod(address, 2)
        for bit in range(64):
            settings[stage][64 * half + bit] = (word >> bit) & 1
    return settings


def level_word_addresses(level):
    stages = [input_stage(level), output_stage(level)]
    if level == LEVELS - 1:
        stages = [input_stage(level), CENTRE_STAGE, output_stage(level)]
    return sorted(2 * stage + half for stage in stages for half in range(2))


# Permutation and repeat check

def tile_entries(set_entries, tile):
    return list(set_entries[LANES * tile:LANES * (tile + 1)])


def first_repeat(entries):
    # Report the entry of the first lane that finds its input already used,
    # as a check of one entry a cycle into a used map does.
    used = [False] * PORTS
    for entry in entries:
        if used[entry]:
            return entry
        used[entry] = True
    return None


def set_repeat(set_entries, tiles=range(TILES)):
    for tile in tiles:
        index = first_repeat(tile_entries(set_entries, tile))
        if index is not None:
            return tile, index
    return None


def tile_permutation(entries):
    if len(entries) != LANES:
        raise ModelError("a tile takes %d entries" % LANES)
    if first_repeat(entries) is not None:
        raise ModelError("tile entries repeat an input")
    used = set(entries)
    return list(entries) + [i for i in range(PORTS) if i not in used]


def inverse_permutation(permutation):
    forward = [None] * PORTS
    for output, source in enumerate(permutation):
        forward[source] = output
    return forward


def check_routing(settings, permutation):
    outputs = apply_network(settings, list(range(PORTS)))
    return [o for o in range(PORTS) if outputs[o] != permutation[o]]


# Table words

def pack_entries(low, high):
    return (high << 8) | low


def level0_words(permutation):
    forward = inverse_permutation(permutation)
    fwd = [pack_entries(forward[2 * j], forward[2 * j + 1])
           for j in range(BANK_WORDS)]
    inv = [pack_entries(permutation[2 * j], permutation[2 * j + 1])
           for j in range(BANK_WORDS)]
    return fwd, inv


def table_address(level, position):
    # Give the SRAM address and byte of the entry of a level-wide port
    size = level_size(level)
    subnetwork, local = divmod(position, size)
    if level == 0:
        word, byte = local // 2, local % 2
    else:
        word, byte = (subnetwork >> 1) * size + local, subnetwork & 1
    return (level % 2) * BANK_WORDS + word, byte


def read_entry(memory, level, position):
    address, byte = table_address(level, position)
    word = memory[address]
    if word is None:
        raise ModelError("level %d reads unwritten address %d"
                         % (level, address))
    size = level_size(level)
    entry = (word >> (8 * byte)) & 0xFF
    if entry >= size:
        raise ModelError("level %d entry %d is outside its subnetwork"
                         % (level, entry))
    return (position // size) * size + entry


def load_tables(entries):
    # Run the scatter and gather passes on two SRAM images, so that a word
    # written before its scratch entry is read shows up as a wrong table.
    fwd = [None] * PORTS
    inv = [None] * PORTS
    used = [False] * PORTS
    cycles = 0

    # scatter lanes
    for lane, source in enumerate(entries):
        fwd[source] = lane
        used[source] = True
        if lane % 2:
            inv[lane // 2] = pack_entries(entries[lane - 1], source)
        cycles += 1

    # gather pairs
    unselected = 0
    fill = [i for i in range(PORTS) if not used[i]]
    for j in range(BANK_WORDS):
        pair = []
        for source in (2 * j, 2 * j + 1):
            if used[source]:
                if fwd[source] is None or fwd[source] >= LANES:
                    raise ModelError("scratch entry %d lost" % source)
                pair.append(fwd[source])
            else:
                pair.append(LANES + unselected)
                unselected += 1
        fwd[j] = pack_entries(pair[0], pair[1])
        if j >= LANES // 2:
            low, high = fill[2 * j - LANES], fill[2 * j + 1 - LANES]
            inv[j] = pack_entries(low, high)
    cycles += 3 * BANK_WORDS // 2
    return fwd, inv, cycles


# Looping algorithm

class LevelRecord:
    def __init__(self, level):
        self.level = level
        self.loops = 0
        self.steps = 0
        self.loop_steps = []
        self.fwd_writes = []
        self.inv_writes = []
        self.fwd_table = []
        self.inv_table = []


class ChildTables:
    # Collect next-level entries and release each word once both halves are known
    def __init__(self, level, memory, writes):
        self.level = level
        self.memory = memory
        self.writes = writes
        self.pending = {}

    def put(self, parent, child, local, value):
        size = level_size(self.level + 1)
        word = parent * size + local
        halves = self.pending.setdefault(word, [None, None])
        if halves[child] is not None:
            raise ModelError("level %d sets a child entry twice" % self.level)
        halves[child] = value
        if None not in halves:
            bank = (self.level + 1) % 2
            address = bank * BANK_WORDS + word
            data = pack_entries(halves[0], halves[1])
            self.memory[address] = data
            self.writes.append((bank, address, data))
            del self.pending[word]


def run_level(level, fwd, inv, settings):
    record = LevelRecord(level)
    bank = level % 2
    record.fwd_table = fwd[bank * BANK_WORDS:(bank + 1) * BANK_WORDS]
    record.inv_table = inv[bank * BANK_WORDS:(bank + 1) * BANK_WORDS]
    size = level_size(level)
    last = level == LEVELS - 1
    inputs = [None] * SWITCHES
    outputs = [None] * SWITCHES
    centre = [None] * SWITCHES
    fwd_child = None if last else ChildTables(level, fwd, record.fwd_writes)
    inv_child = None if last else ChildTables(level, inv, record.inv_writes)

    def path(subnetwork, child, child_input, child_output):
        if last:
            centre_switch = 2 * subnetwork + child
            value = child_input ^ child_output
            if centre[centre_switch] not in (None, value):
                raise ModelError("centre switch %d set both ways"
                                 % centre_switch)
            centre[centre_switch] = value
        else:
            fwd_child.put(subnetwork, child, child_input, child_output)
            inv_child.put(subnetwork, child, child_output, child_input)

    while None in inputs:
        start = inputs.index(None)
        inputs[start] = 0
        a = 2 * start
        steps = 0
        while True:
            subnetwork = a // size

            # step forward from input a
            o = read_entry(fwd, level, a)
            if outputs[o // 2] is not None:
                raise ModelError("level %d sets output switch %d twice"
                                 % (level, o // 2))
            outputs[o // 2] = o % 2
            path(subnetwork, 0, (a % size) // 2, (o % size) // 2)
            steps += 1

            # step back from partner output
            partner = read_entry(inv, level, o ^ 1)
            switch = partner // 2
            value = 1 - partner % 2
            if switch == start:
                if value != 0:
                    raise ModelError("loop at level %d closes on the wrong "
                                     "input" % level)
            elif inputs[switch] is not None:
                raise ModelError("level %d sets input switch %d twice"
                                 % (level, switch))
            inputs[switch] = value
            path(subnetwork, 1, (partner % size) // 2, (o % size) // 2)
            steps += 1

            if switch == start:
                break
            a = partner ^ 1
        record.loops += 1
        record.steps += steps
        record.loop_steps.append(steps)

    if None in outputs:
        raise ModelError("level %d leaves output switches unset" % level)
    if not last and (fwd_child.pending or inv_child.pending):
        raise ModelError("level %d leaves child words pending" % level)
    settings[input_stage(level)] = inputs
    settings[output_stage(level)] = outputs
    if last:
        if None in centre:
            raise ModelError("centre switches left unset")
        settings[CENTRE_STAGE] = centre
    return record


class TileRoute:
    def __init__(self, entries):
        self.entries = list(entries)
        self.permutation = tile_permutation(self.entries)
        self.level0_fwd, self.level0_inv = level0_words(self.permutation)
        fwd, inv, self.load_cycles = load_tables(self.entries)
        if fwd[:BANK_WORDS] != self.level0_fwd:
            raise ModelError("load pass gives wrong forward words")
        if inv[:BANK_WORDS] != self.level0_inv:
            raise ModelError("load pass gives wrong inverse words")
        self.settings = empty_settings()
        self.levels = [run_level(level, fwd, inv, self.settings)
                       for level in range(LEVELS)]
        self.words = settings_words(self.settings)
        self.steps = sum(record.steps for record in self.levels)

    def loops(self):
        return [record.loops for record in self.levels]

    def routing_errors(self):
        return check_routing(self.settings, self.permutation)


def route_set(set_entries):
    if len(set_entries) != SET_ENTRIES:
        raise ModelError("a set holds %d entries" % SET_ENTRIES)
    repeat = set_repeat(set_entries)
    if repeat is not None:
        raise ModelError("tile %d repeats input %d" % repeat)
    return [TileRoute(tile_entries(set_entries, tile))
            for tile in range(TILES)]


def child_tables_from_settings(level, permutation_words, settings):
    # Derive the next level's words from the level's own table and its switch
    # settings, without the loop order, as a cross-check of the loop writes.
    size = level_size(level)
    half = size // 2
    fwd = [None] * BANK_WORDS
    inv = [None] * BANK_WORDS
    memory = [None] * PORTS
    bank = level % 2
    memory[bank * BANK_WORDS:(bank + 1) * BANK_WORDS] = permutation_words
    for o in range(PORTS):
        source = read_entry(memory, level, o)
        subnetwork = o // size
        out_switch = o // 2
        child = (o % 2) ^ settings[output_stage(level)][out_switch]
        in_switch = source // 2
        in_child = (source % 2) ^ settings[input_stage(level)][in_switch]
        if child != in_child:
            return None
        child_output = (o % size) // 2
        child_input = (source % size) // 2
        word = subnetwork * half
        fwd_word = word + child_input
        inv_word = word + child_output
        fwd[fwd_word] = (fwd[fwd_word] or 0) | (child_output << (8 * child))
        inv[inv_word] = (inv[inv_word] or 0) | (child_input << (8 * child))
    return fwd, inv


# Packets

def command_header(opcode, tag=0, set_number=0):
    return ((opcode & 0xFF) << 56) | ((tag & 0xFF) << 48) \
        | ((set_number & 0x1F) << 40)


def set_write_beats(set_entries):
    if len(set_entries) != SET_ENTRIES:
        raise ModelError("a set holds %d entries" % SET_ENTRIES)
    beats = []
    for beat in range(SET_ENTRIES // 8):
        data = 0
        for m in range(8):
            data |= (set_entries[8 * beat + m] & 0xFF) << (8 * m)
        beats.append(data)
    return beats


def encode_set_write(tag, set_number, set_entries):
    return [command_header(OP_SET_WRITE, tag, set_number)] \
        + set_write_beats(set_entries)


def encode_select(tag, set_number):
    return [command_header(OP_SELECT, tag, set_number)]


def encode_swap(tag):
    return [command_header(OP_SWAP, tag)]


def encode_status(tag):
    return [command_header(OP_STATUS, tag)]


def decode_command(beats):
    header = beats[0]
    command = {
        "opcode": (header >> 56) & 0xFF,
        "tag": (header >> 48) & 0xFF,
        "set": (header >> 40) & 0x1F,
    }
    expected = COMMAND_BEATS.get(command["opcode"])
    if expected is None:
        command["status"] = ERR_OPCODE
    elif len(beats) != expected:
        command["status"] = ERR_LENGTH
    else:
        command["status"] = OK
    if command["opcode"] == OP_SET_WRITE and command["status"] == OK:
        command["entries"] = [(beats[1 + e // 8] >> (8 * (e % 8))) & 0xFF
                              for e in range(SET_ENTRIES)]
    return command


def reply_beat(opcode, tag, status, payload=0):
    return ((opcode & 0xFF) << 56) | ((tag & 0xFF) << 48) \
        | ((status & 0xFF) << 40) | (payload & ((1 << 40) - 1))


def encode_repeat_reply(tag, tile, index):
    return [reply_beat(OP_SELECT, tag, ERR_REPEAT, (index << 8) | tile)]


def encode_swap_reply(tag, step):
    return [reply_beat(OP_SWAP, tag, OK, step & 0xFFFF)]


def encode_status_reply(tag, status):
    first = (status["active_set"] << 35) | (status["selected_set"] << 30) \
        | (status["swapped"] << 29) | (status["route_state"] << 26) \
        | (status["engines"] << 22) | status["swap_step"]
    second = (status["route_cycles"] << 32) | status["written_map"]
    third = (status["table_cycles"] << 32) | status["table_steps"]
    return [reply_beat(OP_STATUS, tag, OK, first), second & MASK64,
            third & MASK64]


def decode_reply(beats):
    first = beats[0]
    reply = {
        "opcode": (first >> 56) & 0xFF,
        "tag": (first >> 48) & 0xFF,
        "status": (first >> 40) & 0xFF,
        "payload": first & ((1 << 40) - 1),
    }
    payload = reply["payload"]
    if reply["opcode"] == OP_STATUS and reply["status"] == OK:
        if len(beats) != 3:
            raise ModelError("status reply takes 3 beats")
        reply.update({
            "active_set": (payload >> 35) & 0x1F,
            "selected_set": (payload >> 30) & 0x1F,
            "swapped": (payload >> 29) & 1,
            "route_state": (payload >> 26) & 0x7,
            "engines": (payload >> 22) & 0xF,
            "swap_step": payload & 0xFFFF,
            "written_map": beats[1] & 0xFFFFFFFF,
            "route_cycles": (beats[1] >> 32) & 0xFFFFFFFF,
            "table_steps": beats[2] & 0xFFFFFFFF,
            "table_cycles": (beats[2] >> 32) & 0xFFFFFFFF,
        })
    elif len(beats) != 1:
        raise ModelError("reply takes 1 beat")
    if reply["opcode"] == OP_SELECT and reply["status"] == ERR_REPEAT:
        reply["repeat_tile"] = payload & 0x7
        reply["repeat_index"] = (payload >> 8) & 0xFF
    if reply["opcode"] == OP_SWAP and reply["status"] == OK:
        reply["swap_step"] = payload & 0xFFFF
    return reply


# Cycle estimates

CHECK_CYCLES_PER_TILE = 64
LOAD_CYCLES_PER_TILE = 260
LEVEL_END_CYCLES = 7
FANOUT_DEPTH = 2


def engine_shares(engines):
    shares = {
        1: [range(0, 8)],
        2: [range(0, 4), range(4, 8)],
        3: [range(0, 3), range(3, 6), range(6, 8)],
        4: [range(0, 2), range(2, 4), range(4, 6), range(6, 8)],
    }
    if engines not in shares:
        raise ModelError("ENGINES must be 1 to 4")
    return [list(share) for share in shares[engines]]


def tile_route_cycles():
    return LOAD_CYCLES_PER_TILE \
        + LEVELS * (STEPS_PER_LEVEL + LEVEL_END_CYCLES)


def swap_estimate(engines):
    # Routing starts once every engine has checked all its tiles, and the
    # route ends when the last engine's level-6 words reach the tile.
    shares = engine_shares(engines)
    most = max(len(share) for share in shares)
    check = most * CHECK_CYCLES_PER_TILE
    route = most * tile_route_cycles()
    drain = len(level_word_addresses(LEVELS - 1)) + FANOUT_DEPTH
    return {
        "engines": engines,
        "tiles_per_engine": most,
        "check": check,
        "route": route,
        "drain": drain,
        "total": check + route + drain,
        "limit": 21000 // engines,
        "table_steps": TILES * LEVELS * STEPS_PER_LEVEL,
    }
