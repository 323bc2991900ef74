import pytest

from conftest import Bench, bounce, retry, translated
from tlb_model import (
    A0, A1, MASK48, OP_RESERVED, OP_TRANSLATE, PPN_MASK, REG_BOUNCE_STATUS, REG_CONTROL, REG_HOME_MAP_0,
    REG_UNIT_ID, RETRY_NO_FILL, RETRY_TABLE_FULL, SD_ASID, SD_PAGE, ST_BOUNCE, ST_CFG_ACK, ST_CFG_DATA, ST_ERROR,
    ST_FAULT, ST_RETRY, ST_TRANSLATED, Request, Response, Shootdown, TlbUnitModel, home_bucket,
)

VPN = 0x7000C0


def marked_entry(bench):
    bench.write(0, REG_CONTROL, 0)
    bench.map(1, VPN, 0x321)
    first = bench.sample(1, 10, VPN)
    bench.shootdown(SD_PAGE, 1, 99, VPN, acknowledged=False)
    return first


def test_miss_on_unwritten_no_fill_entry():
    a0 = Bench(A0)
    first = marked_entry(a0)
    assert a0.translate(1, 10, VPN, port=2) == {retry(RETRY_NO_FILL)}
    assert a0.unit.answer(first) == {translated(0x321)}

    # A1 allocates a second entry, which walks again and fills
    a1 = Bench(A1)
    first = marked_entry(a1)
    second = a1.sample(1, 10, VPN, port=2)
    assert second.entry is not None and second.entry is not first.entry
    assert a1.unit.answer(first) == {translated(0x321)}
    a1.unit.acknowledge_shootdown()
    assert a1.unit.answer(second) == {translated(0x321)}
    assert a1.reads() == 8
    assert a1.cached(1, 10, VPN)


@pytest.mark.parametrize("revision", [A0, A1])
def test_miss_on_written_no_fill_entry(revision):
    bench = Bench(revision)
    bench.map(1, VPN, 0x321)
    first = bench.sample(1, 10, VPN)
    second = bench.sample(1, 10, VPN, port=1)
    assert bench.unit.answer(first) == {translated(0x321)}
    assert bench.cached(1, 10, VPN)

    # an ASID shootdown of another ASID marks the entry and keeps the written way
    bench.shootdown(SD_ASID, 1, 99)
    assert bench.cached(1, 10, VPN)
    before = bench.reads()
    assert retry(RETRY_NO_FILL) in bench.translate(1, 11, VPN, port=2)
    assert bench.reads() == before
    assert bench.unit.answer(second) == {translated(0x321)}


@pytest.mark.parametrize("revision, cause", [(A0, RETRY_NO_FILL), (A1, RETRY_TABLE_FULL)])
def test_full_table_behind_no_fill_entry(revision, cause):
    unit = TlbUnitModel(revision=revision)
    for k in range(12):
        unit.sample(0, Request(OP_TRANSLATE, 1, 0, 0, VPN + k).encode())
    unit.shootdown(Shootdown(SD_PAGE, 0, 0, VPN).encode(), acknowledged=False)
    assert unit.translate(1, Request(OP_TRANSLATE, 2, 0, 0, VPN).encode()) == {retry(cause, id=2)}


# unit 3, with the bucket of VPN in VMID 1 homed on unit 6
def away_bench(revision):
    bench = Bench(revision)
    bench.map(1, VPN, 0x321)
    bucket = home_bucket(VPN, 1)
    bench.write(0, REG_UNIT_ID, 3)
    for n in range(4):
        value = int("3" * 16, 8)
        if bucket // 16 == n:
            shift = 3 * (bucket % 16)
            value = value & ~(7 << shift) | 6 << shift
        bench.write(0, REG_HOME_MAP_0 + n, value)
    return bench


def test_bounce_flag_reads_zero_in_a0():
    bench = away_bench(A0)
    assert bench.translate(1, 1, VPN) == {bounce(6)}
    assert bench.read(2, REG_BOUNCE_STATUS) == {0}


def test_bounce_flag_set_from_every_port():
    bench = away_bench(A1)
    assert bench.read(0, REG_BOUNCE_STATUS) == {0}
    for port in range(8):
        assert bench.translate(1, 1, VPN, port=port) == {bounce(6)}
        assert bench.read((port + 3) % 8, REG_BOUNCE_STATUS) == {1}
        assert bench.read((port + 5) % 8, REG_BOUNCE_STATUS) == {0}


def test_bounce_flag_ignores_writes_and_clears_on_reset():
    bench = away_bench(A1)
    bench.write(1, REG_BOUNCE_STATUS, 1)
    assert bench.read(1, REG_BOUNCE_STATUS) == {0}
    bench.translate(1, 1, VPN)
    bench.write(1, REG_BOUNCE_STATUS, 0)
    assert bench.read(1, REG_BOUNCE_STATUS) == {1}
    bench.translate(1, 1, VPN)
    bench.unit.reset()
    assert bench.read(1, REG_BOUNCE_STATUS) == {0}


def test_bounce_flag_open_while_home_map_write_pending():
    bench = away_bench(A1)
    bucket = home_bucket(VPN, 1)
    bench.write(4, REG_HOME_MAP_0 + bucket // 16, int("3" * 16, 8), acknowledged=False)
    assert bench.translate(1, 1, VPN, port=5) == {bounce(6), translated(0x321)}
    assert bench.read(6, REG_BOUNCE_STATUS) == {0, 1}


def test_bounce_flag_set_when_answered():
    bench = away_bench(A1)
    ticket = bench.sample(1, 1, VPN, port=4)
    assert bench.read(0, REG_BOUNCE_STATUS) == {0, 1}
    assert bench.unit.answer(ticket) == {bounce(6)}
    assert bench.read(0, REG_BOUNCE_STATUS) == {0, 1}
    assert bench.read(0, REG_BOUNCE_STATUS) == {0}

    # a read before the bounce is sampled never reports it
    assert bench.read(3, REG_BOUNCE_STATUS) == {0}
    ticket = bench.sample(1, 1, VPN, port=4)
    assert bench.unit.answer(ticket) == {bounce(6)}
    assert bench.read(3, REG_BOUNCE_STATUS) == {1}


def test_bounce_flag_ignores_errors():
    bench = away_bench(A1)
    assert bench.unit.translate(2, Request(OP_RESERVED, 1, 0, 0, 0).encode()) == {Response(ST_ERROR, 1).encode()}
    assert bench.read(0, REG_BOUNCE_STATUS) == {0}


def test_bounce_code_marks_only_a_bounce():
    # an idle pin carries zero, and no payload reaches the status bits
    assert ST_BOUNCE != 0
    statuses = [ST_TRANSLATED, ST_FAULT, ST_BOUNCE, ST_RETRY, ST_CFG_ACK, ST_CFG_DATA, ST_ERROR]
    assert len(set(statuses)) == len(statuses)
    for status in statuses:
        word = Response(status, 63, MASK48).encode()
        assert word >> 61 == status
    assert Response.translated(63, PPN_MASK, 0xFF).encode() >> 61 == ST_TRANSLATED


def test_bounce_flag_two_readers():
    # the decoder's order decides which reader takes the flag
    for first, second in ((2, 6), (6, 2)):
        bench = away_bench(A1)
        assert bench.translate(1, 1, VPN, port=4) == {bounce(6)}
        assert bench.read(first, REG_BOUNCE_STATUS) == {1}
        assert bench.read(second, REG_BOUNCE_STATUS) == {0}


def test_bounce_flag_read_ahead_on_same_port():
    # a read executed before a later bounce on its own port is sampled
    bench = away_bench(A1)
    assert bench.read(2, REG_BOUNCE_STATUS) == {0}
    assert bench.translate(1, 1, VPN, port=2) == {bounce(6)}
    assert bench.read(2, REG_BOUNCE_STATUS) == {1}


def test_bounce_flag_counts_no_bounces():
    bench = away_bench(A1)
    for port in (0, 5, 5):
        assert bench.translate(1, 1, VPN, port=port) == {bounce(6)}
    assert bench.read(3, REG_BOUNCE_STATUS) == {1}
    assert bench.read(3, REG_BOUNCE_STATUS) == {0}


def test_bounce_flag_reset_in_flight():
    bench = away_bench(A1)
    ticket = bench.sample(1, 1, VPN, port=3)
    bench.unit.reset()
    assert bench.read(5, REG_BOUNCE_STATUS) == {0}
    with pytest.raises(ValueError):
        bench.unit.answer(ticket)


@pytest.mark.parametrize("revision, value", [(A0, 0), (A1, 1)])
def test_revision_probe(revision, value):
    # from the reset state, one bucket homed elsewhere tells A1 from A0
    bench = Bench(revision)
    bucket = home_bucket(VPN, 1)
    bench.write(0, REG_HOME_MAP_0 + bucket // 16, 1 << 3 * (bucket % 16))
    assert bench.translate(1, 1, VPN) == {bounce(1)}
    assert bench.write(2, REG_BOUNCE_STATUS, 1) == {Response(ST_CFG_ACK, 0).encode()}
    assert bench.read(2, REG_BOUNCE_STATUS) == {value}
    assert bench.read(2, REG_BOUNCE_STATUS) == {0}
