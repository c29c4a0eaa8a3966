#!/usr/bin/env python3
# Clingfish-VR reference model checks

import os
import random
import sys
import traceback

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import clingfish as model
import make_cases

TESTS = []
ROUTES = {}


def test(function):
    TESTS.append(function)
    return function


def case_routes(name):
    if name not in ROUTES:
        entries = dict(make_cases.build_cases())[name]
        ROUTES[name] = model.route_set(entries)
    return ROUTES[name]


def routed_cases():
    return [name for name, entries in make_cases.build_cases()
            if model.set_repeat(entries) is None]


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


# Topology

@test
def cone_matches_plan():
    traced = model.output_cone()
    counts = [len(stage) for stage in traced]
    assert counts == [128] * 8 + [64] + [32] * 6, counts
    assert sum(counts) == 1280
    assert traced == model.planned_cone()
    assert traced[8] == set(range(0, 128, 2))
    assert traced[14] == set(range(32))


@test
def straight_network_is_identity():
    settings = model.empty_settings()
    assert model.apply_network(settings, list(range(256))) == list(range(256))


@test
def crossed_switch_swaps_pair():
    settings = model.empty_settings()
    settings[0][0] = 1
    outputs = model.apply_network(settings, list(range(256)))
    assert outputs[:2] == [1, 0] and outputs[2:] == list(range(2, 256))
    settings = model.empty_settings()
    settings[14][5] = 1
    outputs = model.apply_network(settings, list(range(256)))
    assert outputs[10:12] == [11, 10]


@test
def settings_outside_cone_are_dropped():
    rng = random.Random(5)
    cone = model.output_cone()
    for name in ("random1", "reversed"):
        for route in case_routes(name):
            reference = model.apply_network(route.settings, list(range(256)))
            noisy = [list(stage) for stage in route.settings]
            for stage in range(model.STAGES):
                for switch in range(model.SWITCHES):
                    if switch not in cone[stage]:
                        noisy[stage][switch] = rng.randrange(2)
            outputs = model.apply_network(noisy, list(range(256)))
            assert outputs[:64] == reference[:64]
            assert outputs[:64] == route.entries


# Permutation and repeats

@test
def fill_takes_unselected_in_order():
    route = case_routes("lane0_input7")[0]
    assert route.permutation[:8] == [7, 0, 1, 2, 3, 4, 5, 8]
    assert route.permutation[64] == 6
    assert route.permutation[65:] == list(range(65, 256))
    assert route.level0_fwd[3] == 0x0040
    assert route.level0_inv[0] == 0x0007


@test
def level0_words_follow_layout():
    for name in routed_cases():
        for route in case_routes(name):
            p = route.permutation
            for j in range(128):
                assert route.level0_inv[j] == (p[2 * j + 1] << 8) | p[2 * j]
                fwd = route.level0_fwd[j]
                assert p[fwd & 0xFF] == 2 * j
                assert p[fwd >> 8] == 2 * j + 1


@test
def repeat_detection():
    assert model.first_repeat([5, 7, 7, 5] + list(range(8, 68))) == 7
    assert model.first_repeat(list(range(64))) is None
    expected = {"repeat_tile2": 2, "repeat_tile7": 7, "repeat_tiles_3_6": 3}
    for name, entries in make_cases.build_cases():
        found = model.set_repeat(entries)
        if name not in expected:
            assert found is None, name
            continue
        tile, _ = found
        assert tile == expected[name], (name, found)
        bad = [t for t in range(8)
               if model.first_repeat(model.tile_entries(entries, t))
               is not None]
        assert min(bad) == tile
    entries = dict(make_cases.build_cases())["repeat_tile7"]
    lanes = model.tile_entries(entries, 7)
    assert model.set_repeat(entries) == (7, lanes[20])
    assert lanes[5] == lanes[50] and lanes[20] == lanes[30]
    entries = dict(make_cases.build_cases())["repeat_tiles_3_6"]
    assert model.set_repeat(entries, range(4, 8))[0] == 6
    try:
        model.route_set(entries)
    except model.ModelError:
        pass
    else:
        raise AssertionError("route_set accepted a repeating set")


# Looping algorithm

@test
def every_case_routes_all_outputs():
    for name in routed_cases():
        for tile, route in enumerate(case_routes(name)):
            errors = route.routing_errors()
            assert not errors, (name, tile, errors[:8])
        print("  %s routes every output of 8 tiles" % name)


@test
def every_level_takes_256_steps():
    for name in routed_cases():
        for route in case_routes(name):
            assert [r.steps for r in route.levels] == [256] * 7, name
            assert route.steps == 1792
            for record in route.levels:
                assert sum(record.loop_steps) == 256
                assert all(s % 2 == 0 for s in record.loop_steps)


@test
def block_sets_close_loops_every_two_steps():
    for name in ("identity", "shift64", "swap_pair"):
        for route in case_routes(name):
            assert route.loops() == [128] * 7, (name, route.loops())
    for name in ("shift100", "reversed"):
        for route in case_routes(name):
            assert route.loops()[0] == 128, (name, route.loops())
    for route in case_routes("identity"):
        assert not any(route.words)


@test
def table_writes_match_settings():
    for name in routed_cases():
        for route in case_routes(name):
            for record in route.levels[:-1]:
                level = record.level
                nxt = route.levels[level + 1]
                derived = model.child_tables_from_settings(
                    level, record.inv_table, route.settings)
                assert derived is not None, (name, level)
                assert derived == (nxt.fwd_table, nxt.inv_table), \
                    (name, level)
                bank = (level + 1) % 2
                for writes, table in ((record.fwd_writes, nxt.fwd_table),
                                      (record.inv_writes, nxt.inv_table)):
                    addresses = [address for _, address, _ in writes]
                    assert sorted(addresses) == \
                        list(range(128 * bank, 128 * bank + 128))
                    for write_bank, address, data in writes:
                        assert write_bank == bank
                        assert table[address - 128 * bank] == data
            assert not route.levels[-1].fwd_writes
            assert not route.levels[-1].inv_writes


@test
def child_word_layout():
    assert model.table_address(0, 13) == (6, 1)
    assert model.table_address(1, 128 + 5) == (128 + 5, 1)
    assert model.table_address(2, 3 * 64 + 5) == (64 + 5, 1)
    assert model.table_address(2, 2 * 64 + 5) == (64 + 5, 0)
    assert model.table_address(6, 4 * 17 + 3) == (8 * 4 + 3, 1)
    route = case_routes("identity")[0]
    level1 = route.levels[1]
    assert level1.fwd_table == [(x << 8) | x for x in range(128)]
    assert level1.inv_table == level1.fwd_table
    assert route.levels[0].fwd_writes[0] == (1, 128, 0x0000)
    route = case_routes("swap_pair")[0]
    assert route.levels[0].fwd_writes[0] == (1, 128, 0x0000)
    assert route.settings[14][:32] == [1] * 32
    assert route.settings[14][32:] == [0] * 96


@test
def settings_words_layout():
    route = case_routes("random2")[3]
    assert model.settings_from_words(route.words) == route.settings
    for address, word in enumerate(route.words):
        stage, half = divmod(address, 2)
        for bit in (0, 17, 63):
            assert (word >> bit) & 1 == route.settings[stage][64 * half + bit]
    assert model.level_word_addresses(0) == [0, 1, 28, 29]
    assert model.level_word_addresses(6) == [12, 13, 14, 15, 16, 17]
    covered = sorted(a for level in range(7)
                     for a in model.level_word_addresses(level))
    assert covered == list(range(30))


@test
def flipped_setting_fails_routing_check():
    # Expect the routing check to fail, which shows that it can
    route = case_routes("random1")[0]
    for stage, switch in ((0, 5), (7, 100), (8, 2), (14, 0), (13, 127)):
        settings = [list(s) for s in route.settings]
        settings[stage][switch] ^= 1
        errors = model.check_routing(settings, route.permutation)
        assert len(errors) == 2, (stage, switch, errors)
        print("  flip of stage %d switch %d misroutes outputs %s"
              % (stage, switch, errors))


@test
def corrupted_table_is_detected():
    # Expect a swapped pair of fill entries to break the routing check
    entries = list(range(64))
    route = model.TileRoute(entries)
    permutation = list(route.permutation)
    permutation[100], permutation[200] = permutation[200], permutation[100]
    assert model.check_routing(route.settings, permutation) == [100, 200]


# Packets

@test
def packet_round_trip():
    rng = random.Random(9)
    entries = make_cases.random_set(3)
    beats = model.encode_set_write(0x5A, 17, entries)
    assert len(beats) == 65
    assert beats[0] == 0x015A_1100_0000_0000
    assert beats[1] & 0xFF == entries[0]
    assert beats[64] >> 56 == entries[511]
    command = model.decode_command(beats)
    assert command["status"] == model.OK
    assert (command["opcode"], command["tag"], command["set"]) == \
        (model.OP_SET_WRITE, 0x5A, 17)
    assert command["entries"] == entries
    assert model.decode_command(beats[:64])["status"] == model.ERR_LENGTH
    assert model.decode_command([0x0900 << 48])["status"] == model.ERR_OPCODE
    for encode, opcode in ((model.encode_swap, model.OP_SWAP),
                           (model.encode_status, model.OP_STATUS)):
        command = model.decode_command(encode(0x33))
        assert (command["opcode"], command["tag"]) == (opcode, 0x33)
    command = model.decode_command(model.encode_select(0xC4, 31))
    assert (command["opcode"], command["tag"], command["set"]) == \
        (model.OP_SELECT, 0xC4, 31)

    reply = model.decode_reply(model.encode_repeat_reply(0x12, 7, 0xA6))
    assert (reply["status"], reply["repeat_tile"], reply["repeat_index"]) == \
        (model.ERR_REPEAT, 7, 0xA6)
    assert model.encode_repeat_reply(0x12, 7, 0xA6)[0] == 0x0212_0400_0000_A607
    reply = model.decode_reply(model.encode_swap_reply(0x01, 0xBEEF))
    assert (reply["opcode"], reply["swap_step"]) == (model.OP_SWAP, 0xBEEF)
    for _ in range(50):
        status = {
            "active_set": rng.randrange(32),
            "selected_set": rng.randrange(32),
            "swapped": rng.randrange(2),
            "route_state": rng.randrange(6),
            "engines": rng.randrange(1, 5),
            "swap_step": rng.randrange(1 << 16),
            "written_map": rng.randrange(1 << 32),
            "route_cycles": rng.randrange(1 << 32),
            "table_steps": rng.randrange(1 << 32),
            "table_cycles": rng.randrange(1 << 32),
        }
        tag = rng.randrange(256)
        reply = model.decode_reply(model.encode_status_reply(tag, status))
        assert reply["tag"] == tag
        for field, value in status.items():
            assert reply[field] == value, field


# Cycle estimates

@test
def swap_estimates_meet_limits():
    planned = {1: 17300, 2: 8700, 3: 6500, 4: 4300}
    for engines, figure in planned.items():
        estimate = model.swap_estimate(engines)
        assert estimate["total"] <= estimate["limit"], estimate
        assert abs(estimate["total"] - figure) <= 0.02 * figure, estimate
        print("  ENGINES=%d: about %d cycles, limit %d"
              % (engines, estimate["total"], estimate["limit"]))
    assert model.swap_estimate(2)["table_steps"] == 14336
    route = case_routes("identity")[0]
    assert route.load_cycles == 256


# Generated vectors

@test
def committed_vectors_match_model():
    directory = make_cases.CASES_DIR
    for name, entries in make_cases.build_cases():
        def load(suffix):
            return read_hex(os.path.join(directory,
                                         "%s.%s.hex" % (name, suffix)))
        assert load("set") == entries, name
        assert load("beats") == model.set_write_beats(entries), name
        assert load("repeat") == make_cases.repeat_values(entries), name
        if model.set_repeat(entries) is not None:
            continue
        routes = case_routes(name)
        assert load("perm") == [s for r in routes for s in r.permutation]
        assert load("settings") == [w for r in routes for w in r.words]
        assert load("loops") == [n for r in routes for n in r.loops()]
        tables = load("tables")
        assert len(tables) == 8 * 7 * 256
        for tile, route in enumerate(routes):
            for record in route.levels:
                base = (7 * tile + record.level) * 256
                assert tables[base:base + 128] == record.fwd_table
                assert tables[base + 128:base + 256] == record.inv_table
            assert tables[tile * 1792:tile * 1792 + 128] == route.level0_fwd


def main():
    passed = failed = 0
    for function in TESTS:
        print("running %s" % function.__name__)
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(file=sys.stdout)
        else:
            passed += 1
            print("PASS %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
