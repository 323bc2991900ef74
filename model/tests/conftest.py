import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import pytest

from tlb_model import (
    A0, ConfigPacket, PageTableBuilder, Request, Response, Shootdown, TlbUnitModel,
    OP_CFG_READ, OP_CFG_WRITE, OP_TRANSLATE, REG_TABLE_BASE_0, SD_ALL, home_slice,
)


class Bench:
    """A unit with its page-table memory and the table roots of VMIDs 1 and 2."""

    def __init__(self, revision=A0):
        self.memory = {}
        self.tables = PageTableBuilder(self.memory, next_ppn=0x100)
        self.unit = TlbUnitModel(self.memory, revision=revision)
        self.roots = {}
        for vmid in (1, 2):
            self.roots[vmid] = self.tables.new_table()
            self.write(0, REG_TABLE_BASE_0 + vmid, self.roots[vmid])

        # a table-base write leaves the old base usable until the next VMID shootdown
        self.shootdown(SD_ALL)

    def map(self, vmid, vpn, ppn, perm=0x0F, global_page=False):
        self.tables.map(self.roots[vmid], vpn, ppn, perm, global_page)

    def translate(self, vmid, asid, vpn, port=0, id=1):
        return self.unit.translate(port, Request(OP_TRANSLATE, id, vmid, asid, vpn).encode())

    def sample(self, vmid, asid, vpn, port=0, id=1):
        return self.unit.sample(port, Request(OP_TRANSLATE, id, vmid, asid, vpn).encode())

    def write(self, port, address, data, acknowledged=True):
        return self.unit.configure(port, ConfigPacket(OP_CFG_WRITE, 0, address, data).encode(), acknowledged)

    def read(self, port, address):
        responses = self.unit.configure(port, ConfigPacket(OP_CFG_READ, 0, address).encode())
        return {Response.decode(word).payload for word in responses}

    def shootdown(self, kind, vmid=0, asid=0, vpn=0, acknowledged=True):
        self.unit.shootdown(Shootdown(kind, vmid, asid, vpn).encode(), acknowledged)

    def cached(self, vmid, asid, vpn):
        return self.unit.arrays[home_slice(vpn)].find(vmid, asid, vpn) is not None

    def reads(self):
        return sum(len(reads) for reads in self.unit.l2_reads)


def translated(ppn, perm=0x0F, id=1):
    return Response.translated(id, ppn, perm).encode()


def fault(level, id=1):
    return Response.fault(id, level).encode()


def bounce(home, id=1):
    return Response.bounce(id, home).encode()


def retry(cause, id=1):
    return Response.retry(id, cause).encode()


@pytest.fixture
def bench():
    return Bench()
