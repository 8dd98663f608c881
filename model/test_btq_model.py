# Directed checks of the reference model's rules
import random
import shutil
import subprocess
from pathlib import Path

import pytest

from btq_model import (
    BtqModel, Block, CSR_AGING_PERIOD, CSR_ALLOCS, CSR_CTRL, CSR_ID, CSR_RET_SKIPPED,
    CSR_STATUS, CSR_SWEEPS, CSR_TRAINED, base_counter, base_index, lfsr_next, make_group,
    make_tagged_entry, tagged_entry,
)

TABLES = 7


def block(pc=0x40 >> 5, mask=0, hist=0, fields=None, idx=None, tag=None, uzero=0):
    fields = fields or [(0, 0, 0, 0)] * 4
    idx = idx or [0] * (TABLES + 1)
    tag = tag or [0] * (TABLES + 1)
    return Block(pc, mask, hist, make_group(fields), idx, tag, uzero)


def close(model, entry_id, slot=15, branch=0, taken=0, mispredict=0):
    model.retire(entry_id, slot, branch, taken, mispredict, 1)


# Index mapping and encodings
def test_base_index_mapping():
    assert base_index(0x40 >> 5) == (1, 0, 0)
    assert base_index(0x20 >> 5) == (0, 0, 1)
    assert base_index(0x80 >> 5) == (0, 1, 0)
    assert base_index(0x3FE0 >> 5) == (1, 127, 1)


def test_base_update_lands_in_bank_one_row_zero():
    model = BtqModel(TABLES)
    entry_id = model.write(block(pc=0x40 >> 5))
    model.retire(entry_id, 3, 1, 1, 0, 1)
    assert model.base[128] == 1 << 6
    assert base_counter(model.base[128], 0, 3) == 1
    assert sum(model.base) == 1 << 6


def test_tagged_entry_layout():
    entry = make_tagged_entry(0x5A5, -3, 2)
    assert entry == (0x5A5 << 5) | (5 << 2) | 2
    assert tagged_entry(entry << 16, 1) == (0x5A5, -3, 2)


# LFSR
def test_lfsr_first_steps():
    values = [0xACE1]
    for _ in range(4):
        values.append(lfsr_next(values[-1]))
    assert values[1:] == [0x59C3, 0xB387, 0x670F, 0xCE1E]


def test_lfsr_is_maximal_length():
    value = lfsr_next(0xACE1)
    steps = 1
    while value != 0xACE1:
        value = lfsr_next(value)
        steps += 1
    assert steps == 65535


# Queue IDs and redirect
def test_ids_run_modulo_256_with_phase():
    model = BtqModel(TABLES)
    ids = []
    for _ in range(300):
        entry_id = model.write(block())
        ids.append(entry_id)
        close(model, entry_id)
    assert ids[:3] == [0, 1, 2]
    assert ids[255] == 255 and ids[256] == 0
    assert model.live_count() == 0


def test_redirect_classification():
    model = BtqModel(TABLES)
    for _ in range(10):
        model.write(block(hist=7))
    for entry_id in range(3):
        close(model, entry_id)
    assert model.classify(3) == "live"
    assert model.classify(9) == "live"
    assert model.classify(10) == "unwritten"
    assert model.classify(3 + 127) == "unwritten"
    assert model.classify(3 + 128) == "released"
    assert model.classify(2) == "released"


def test_redirect_live_squashes_younger():
    model = BtqModel(TABLES)
    for i in range(8):
        model.write(block(pc=0x100 + i, hist=i))
    assert model.redirect(4) == (1, 0x104, 4)
    assert model.tail == 5
    assert model.write(block()) == 5


def test_redirect_released_squashes_all():
    model = BtqModel(TABLES)
    for _ in range(6):
        model.write(block())
    close(model, 1)
    assert model.redirect(0) == (0, 0, 0)
    assert model.live_count() == 0
    assert model.tail == model.head == 2


def test_redirect_unwritten_is_ignored_and_counted():
    model = BtqModel(TABLES)
    for _ in range(4):
        model.write(block())
    assert model.redirect(20) is None
    assert model.live_count() == 4
    assert model.counters["rdr_ignored"] == 1


def test_write_in_redirect_cycle():
    model = BtqModel(TABLES)
    for _ in range(6):
        model.write(block())
    write_id, response = model.cycle(redirect_id=2, write=block())
    assert write_id == 6 and response[0] == 1
    assert model.tail == 3
    write_id, response = model.cycle(redirect_id=100, write=block())
    assert write_id == 3 and response is None
    assert model.tail == 4


def test_redirect_then_record_of_squashed_entry_is_stray():
    model = BtqModel(TABLES)
    for _ in range(6):
        model.write(block())
    model.cycle(redirect_id=2, records=[(1, 0, 1, 1, 0, 0), (4, 0, 1, 1, 0, 1)])
    assert model.counters["ret_stray"] == 1
    assert model.entry(1).branch == 1


# Retire
def test_closing_record_skips_older_entries():
    model = BtqModel(TABLES)
    for _ in range(5):
        model.write(block())
    model.retire(1, 2, 1, 1, 0, 0)
    close(model, 3)
    assert model.head == 4
    assert model.counters["ret_skipped"] == 3
    assert model.counters["trained"] == 4
    assert model.csr_read(CSR_RET_SKIPPED) == (3, 0)


def test_stray_records():
    model = BtqModel(TABLES)
    for _ in range(3):
        model.write(block())
    close(model, 0)
    model.retire(0, 1, 1, 0, 0, 0)
    model.retire(50, 1, 1, 0, 0, 0)
    model.retire(200, 1, 1, 0, 0, 1)
    assert model.counters["ret_stray"] == 3
    assert model.live_count() == 2


def test_last_record_wins_for_a_slot():
    model = BtqModel(TABLES)
    entry_id = model.write(block())
    model.retire(entry_id, 5, 1, 1, 0, 0)
    model.retire(entry_id, 5, 1, 0, 0, 0)
    assert model.entry(entry_id).taken == 0 and model.entry(entry_id).branch == 1 << 5


# Upper-PC table
def test_upper_pc_table_holds_sixteen():
    model = BtqModel(TABLES)
    for i in range(16):
        model.write(block(pc=i << 11))
    model.write(block(pc=3 << 11 | 5))
    assert model.upper_held() == 16 and not model.upper_stalled()
    model.write(block(pc=99 << 11))
    assert model.upper_stalled()
    close(model, 0)
    assert not model.upper_stalled()
    assert model.upper_held() == 16
    assert model.entry(17).upper_pointer == 0
    model.redirect(16)
    assert model.upper_held() == 15
    assert model.csr_read(CSR_STATUS)[0] == (16 << 8) | (15 << 16)


# Training
def test_base_counters_saturate_and_use_half():
    model = BtqModel(TABLES)
    pc = (0x2000 | 0x20) >> 5
    for _ in range(5):
        entry_id = model.write(block(pc=pc))
        model.retire(entry_id, 7, 1, 1, 0, 0)
        model.retire(entry_id, 9, 1, 0, 0, 1)
    bank, row, half = base_index(pc)
    assert (bank, row, half) == (0, 64, 1)
    value = model.base[bank * 128 + row]
    assert base_counter(value, 1, 7) == 3
    assert base_counter(value, 1, 9) == 0
    assert value == 3 << (32 + 14)


def seed_entry(model, t, index, k, tag, ctr, useful):
    value = model.tagged_rows[t][index] & ~(0xFFFF << (16 * k))
    model.tagged_rows[t][index] = value | make_tagged_entry(tag, ctr, useful) << (16 * k)


def test_tagged_update_useful_and_tag_miss():
    model = BtqModel(TABLES)
    idx = [0, 0, 0, 0x123, 0, 0, 0]
    tag = [0, 0, 0, 0x3AB, 0, 0, 0]
    seed_entry(model, 3, 0x123, 1, 0x3AB, 0, 1)
    fields = [(0, 0, 0, 0), (3, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0)]
    entry_id = model.write(block(fields=fields, idx=idx, tag=tag))
    model.retire(entry_id, 5, 1, 1, 0, 1)
    assert tagged_entry(model.tagged_rows[3][0x123], 1) == (0x3AB, 1, 2)
    fields = [(0, 0, 0, 0), (3, 0, 0b111, 1), (0, 0, 0, 0), (0, 0, 0, 0)]
    entry_id = model.write(block(fields=fields, idx=idx, tag=tag))
    model.retire(entry_id, 4, 1, 0, 0, 1)
    assert tagged_entry(model.tagged_rows[3][0x123], 1) == (0x3AB, 0, 3)
    fields = [(0, 0, 0, 0), (3, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0)]
    entry_id = model.write(block(fields=fields, idx=idx, tag=[0, 0, 0, 0x3AC, 0, 0, 0]))
    model.retire(entry_id, 4, 1, 1, 0, 1)
    assert tagged_entry(model.tagged_rows[3][0x123], 1) == (0x3AB, 0, 3)
    assert model.counters["upd_tagmiss"] == 1


def test_useful_moves_down_when_provider_wrong():
    model = BtqModel(TABLES)
    idx = [0, 7, 0, 0, 0, 0, 0]
    tag = [0, 0x11, 0, 0, 0, 0, 0]
    seed_entry(model, 1, 7, 0, 0x11, 2, 2)
    fields = [(1, 0, 2, 0), (0, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0)]
    entry_id = model.write(block(fields=fields, idx=idx, tag=tag))
    model.retire(entry_id, 0, 1, 0, 1, 1)
    assert tagged_entry(model.tagged_rows[1][7], 0) == (0x11, 1, 1)


def allocation_block(prov, uzero, tag_base=0x40):
    idx = [0] + [0x10 + t for t in range(1, TABLES + 1)]
    tag = [0] + [tag_base + t for t in range(1, TABLES + 1)]
    fields = [(0, 0, 0, 0), (0, 0, 0, 0), (prov, 0, 0, 0), (0, 0, 0, 0)]
    return block(fields=fields, idx=idx, tag=tag, uzero=uzero)


def uzero_for(tables, g):
    return sum(1 << (4 * (t - 1) + g) for t in tables)


def test_allocation_choice_rule_follows_lfsr():
    model = BtqModel(TABLES)
    lfsr = 0xACE1
    for _ in range(12):
        lfsr = lfsr_next(lfsr)
        expected = 4 if lfsr & 3 else 5
        entry_id = model.write(allocation_block(prov=2, uzero=uzero_for([4, 5, 6], 2)))
        model.retire(entry_id, 9, 1, 1, 1, 1)
        assert model.last_alloc_table == expected
        assert model.lfsr == lfsr


def test_allocation_writes_weak_entry_and_drops_on_useful():
    model = BtqModel(TABLES)
    entry_id = model.write(allocation_block(prov=5, uzero=uzero_for([6], 2)))
    model.retire(entry_id, 8, 1, 0, 0, 0)
    model.retire(entry_id, 10, 1, 0, 1, 1)
    assert tagged_entry(model.tagged_rows[6][0x16], 2) == (0x46, -1, 0)
    assert model.counters["allocs"] == 1
    seed_entry(model, 6, 0x16, 2, 0x46, -1, 1)
    entry_id = model.write(allocation_block(prov=5, uzero=uzero_for([6], 2)))
    model.retire(entry_id, 10, 1, 1, 1, 1)
    assert tagged_entry(model.tagged_rows[6][0x16], 2) == (0x46, -1, 1)
    assert model.counters["alloc_drop"] == 1
    assert model.csr_read(CSR_ALLOCS) == (1, 0)


def test_allocation_needs_candidates_and_enable():
    model = BtqModel(TABLES)
    entry_id = model.write(allocation_block(prov=6, uzero=0xFFFFFF))
    model.retire(entry_id, 9, 1, 1, 1, 1)
    assert model.lfsr == 0xACE1
    model.csr_write(CSR_CTRL, 0x5)
    entry_id = model.write(allocation_block(prov=0, uzero=0xFFFFFF))
    model.retire(entry_id, 9, 1, 1, 1, 1)
    assert model.lfsr == 0xACE1 and model.counters["allocs"] == 0


def test_first_mispredicted_slot_picks_group():
    model = BtqModel(TABLES)
    idx = [0] + [0x20] * TABLES
    tag = [0] + [0x7] * TABLES
    fields = [(0, 0, 0, 0), (6, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0)]
    entry_id = model.write(block(fields=fields, idx=idx, tag=tag, uzero=uzero_for([1], 3)))
    model.retire(entry_id, 14, 1, 1, 1, 0)
    model.retire(entry_id, 5, 1, 1, 1, 1)
    assert model.lfsr == 0xACE1
    assert model.counters["upd_tagmiss"] == 1


def test_train_disabled_drops_blocks():
    model = BtqModel(TABLES)
    model.csr_write(CSR_CTRL, 0x6)
    entry_id = model.write(block())
    model.retire(entry_id, 3, 1, 1, 0, 1)
    assert model.base[128] == 0
    assert model.counters["dropped_blocks"] == 1 and model.counters["trained"] == 0
    assert model.age_count == 0


# Aging
def test_aging_period_floor_and_width():
    model = BtqModel(TABLES)
    assert model.csr_read(CSR_AGING_PERIOD) == (65536, 0)
    for written, stored in [(0, 4096), (4095, 4096), (4097, 4097), (131071, 131071), (65536, 65536)]:
        assert model.csr_write(CSR_AGING_PERIOD, written) == 0
        assert model.csr_read(CSR_AGING_PERIOD) == (stored, 0)


def test_sweep_after_period_decrements_useful():
    model = BtqModel(TABLES)
    model.csr_write(CSR_AGING_PERIOD, 4096)
    seed_entry(model, 2, 300, 3, 0x55, 1, 2)
    seed_entry(model, 4, 5, 0, 0x66, -2, 0)
    for _ in range(4095):
        close(model, model.write(block()))
    assert model.counters["sweeps"] == 0
    close(model, model.write(block()))
    assert model.csr_read(CSR_SWEEPS) == (1, 0)
    assert tagged_entry(model.tagged_rows[2][300], 3) == (0x55, 1, 1)
    assert tagged_entry(model.tagged_rows[4][5], 0) == (0x66, -2, 0)
    assert model.csr_read(CSR_TRAINED) == (4096, 0)


def test_aging_disabled():
    model = BtqModel(TABLES)
    model.csr_write(CSR_AGING_PERIOD, 4096)
    model.csr_write(CSR_CTRL, 0x3)
    for _ in range(5000):
        close(model, model.write(block()))
    assert model.counters["sweeps"] == 0


# Registers
@pytest.mark.parametrize("addr", [0x008, 0x00C, 0x010, 0x030, 0x034, 0xFFC])
def test_read_only_and_unmapped_writes_fail(addr):
    model = BtqModel(TABLES)
    assert model.csr_write(addr, 1) == 1


def test_register_reset_values():
    model = BtqModel(TABLES)
    assert model.csr_read(CSR_CTRL) == (7, 0)
    assert model.csr_read(CSR_ID) == (0x0BD70000 | TABLES, 0)
    assert model.csr_read(CSR_STATUS) == (0, 0)
    assert model.csr_read(0x034) == (0, 1)


def test_core_reset_restores_everything():
    model = BtqModel(TABLES)
    model.csr_write(CSR_CTRL, 1)
    entry_id = model.write(block())
    model.retire(entry_id, 0, 1, 1, 0, 1)
    model.reset()
    assert model.base == [0] * 256 and model.ctrl == 7 and model.counters["trained"] == 0
    assert model.lfsr == 0xACE1


# The testbench scoreboard replays a random trace and must print what this model prints
def random_trace(seed, operations):
    rng = random.Random(seed)
    model = BtqModel(TABLES)
    uppers = [rng.getrandbits(32) for _ in range(20)]
    idx_pool = [rng.getrandbits(9) for _ in range(6)]
    tag_pool = [rng.getrandbits(11) for _ in range(3)]
    trace = []
    expected = []
    model.csr_write(CSR_AGING_PERIOD, 4096)
    trace.append(f"C {CSR_AGING_PERIOD:x} 1000")
    expected.append("C 0")
    for step in range(operations):
        choice = rng.random()
        if choice >= 0.99995 and step > operations // 10:
            choice = 0.5
        if choice < 0.35:
            pc = rng.choice(uppers[:rng.choice([4, 4, 4, 20])]) << 11 | rng.getrandbits(11)
            fields = []
            for _ in range(4):
                prov = 0 if rng.random() < 0.4 else rng.randint(1, TABLES)
                fields.append((prov, rng.randint(0, max(prov - 1, 0)), rng.getrandbits(3), rng.getrandbits(1)))
            idx = [0] + [rng.choice(idx_pool) for _ in range(TABLES)]
            tag = [0]
            for t in range(1, TABLES + 1):
                if rng.random() < 0.5:
                    tag.append(tagged_entry(model.tagged_rows[t][idx[t]], rng.randrange(4))[0])
                else:
                    tag.append(rng.choice(tag_pool))
            b = Block(pc, rng.getrandbits(16), rng.getrandbits(12), make_group(fields), idx, tag,
                      rng.getrandbits(24) | rng.getrandbits(24))
            entry_id = model.write(b)
            line = f"W {b.pc:x} {b.mask:x} {b.hist:x} {b.group:x} {b.uzero:x}"
            line += "".join(f" {idx[t]:x} {tag[t]:x}" for t in range(1, TABLES + 1))
            trace.append(line)
            expected.append(f"W {entry_id} {model.upper_held()} {int(model.upper_stalled())}")
        elif choice < 0.36:
            entry_id = (model.head + rng.randrange(-20, 140)) & 0xFF
            response = model.redirect(entry_id)
            trace.append(f"R {entry_id:x}")
            expected.append("R none" if response is None else f"R {response[0]} {response[1]:011x} {response[2]:03x}")
        elif choice < 0.97:
            live = model.live_count()
            offset = rng.choice([0, 0, 0, 0, 1, 2, rng.randrange(-3, live + 3)])
            entry_id = (model.head + offset) & 0xFF
            record = (rng.randrange(16), int(rng.random() < 0.7), rng.getrandbits(1), int(rng.random() < 0.25),
                      int(rng.random() < 0.45))
            model.retire(entry_id, *record)
            trace.append(f"T {entry_id:x} " + " ".join(str(v) for v in record))
            expected.append(f"T {model.head} {model.tail} {model.lfsr}")
        elif choice < 0.985:
            addr = rng.choice([0x0, 0x0, 0x4, 0x8, 0x10, 0x40])
            data = rng.choice([7] * 8 + [3, 5, 6]) if addr == 0 else rng.choice([4096, 0, 5000])
            trace.append(f"C {addr:x} {data:x}")
            expected.append(f"C {model.csr_write(addr, data)}")
        elif choice < 0.99995:
            addr = rng.choice(range(0, 0x38, 4))
            data, failed = model.csr_read(addr)
            trace.append(f"Q {addr:x}")
            expected.append(f"Q {failed} {data}")
        else:
            model.reset()
            trace.append("X")
            expected.append("X")
    for t in range(TABLES + 1):
        rows = model.base if t == 0 else model.tagged_rows[t]
        for index, value in enumerate(rows):
            if value:
                expected.append(f"row {t} {index} {value:016x}")
    expected.append("end")
    return trace, expected, model


def test_scoreboard_follows_model(tmp_path):
    verilator = shutil.which("verilator")
    assert verilator, "verilator is needed to build the scoreboard check"
    trace, expected, model = random_trace(7, 60000)
    assert model.counters["sweeps"] >= 1 and model.counters["allocs"] > 100
    assert model.counters["ret_skipped"] > 0 and model.counters["rdr_ignored"] > 0
    (tmp_path / "trace.txt").write_text("\n".join(trace) + "\n")
    tb = Path(__file__).resolve().parent.parent / "tb"
    build = subprocess.run([verilator, "--binary", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
                            "--top-module", "btq_model_check", "--Mdir", str(tmp_path / "obj"), "-o", "check",
                            str(tb / "btq_block.sv"), str(tb / "btq_scoreboard.sv"), str(tb / "btq_model_check.sv")],
                           capture_output=True, text=True)
    assert build.returncode == 0, build.stdout[-3000:] + build.stderr[-3000:]
    run = subprocess.run([str(tmp_path / "obj" / "check"), f"+trace={tmp_path / 'trace.txt'}", f"+tables={TABLES}"],
                         capture_output=True, text=True, timeout=300)
    seen = [line for line in run.stdout.splitlines() if not line.startswith("- ")]
    for number, (want, got) in enumerate(zip(expected, seen)):
        assert got == want, f"line {number}: model {want!r}, scoreboard {got!r} (trace: {trace[number] if number < len(trace) else None!r})"
    assert len(seen) == len(expected)
