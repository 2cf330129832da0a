"""Reference page tables and translation function."""

from collections import namedtuple

MASK64 = (1 << 64) - 1
MASK36 = (1 << 36) - 1

SIZE_4K = 0
SIZE_2M = 1
SIZE_1G = 2

STATUS_HIT = 0
STATUS_FILL = 1
STATUS_FAULT = 3

Page = namedtuple("Page", "mapped size ppn perm attr")
Translation = namedtuple("Translation", "fault ppn perm attr size")


def mix(value):
    x = value & MASK64
    x ^= x >> 30
    x = (x * 0xBF58476D1CE4E5B9) & MASK64
    x ^= x >> 27
    x = (x * 0x94D049BB133111EB) & MASK64
    x ^= x >> 31
    return x


def hash3(a, b, c):
    return mix(mix(mix((a + 0x243F6A8885A308D3) & MASK64) ^ b) ^ c)


def page_entry(pasid, vpn, version):
    """Page-table entry of one 4 KB page at one version of the tables.

    The page size is drawn per 1 GB region, and the rest per page of that
    size, so every 4 KB page of a large page agrees. PASIDs with bit 19 set
    map every page, which the throughput workload relies on. Read permission
    is always given to a mapped page.
    """
    size_hash = hash3(pasid, vpn >> 18, version)
    select = size_hash & 0xFF
    if select < 3:
        size = SIZE_1G
    elif select < 32:
        size = SIZE_2M
    else:
        size = SIZE_4K
    shift = 9 * size
    entry_hash = hash3(pasid | (size << 20), vpn >> shift, (version + 0x51) & MASK64)
    mapped = bool(pasid >> 19 & 1) or (entry_hash & 0xF) != 0
    write = 1 if (entry_hash >> 4) & 3 else 0
    execute = (entry_hash >> 6) & 1
    privileged = (entry_hash >> 7) & 1
    perm = 1 | write << 1 | execute << 2 | privileged << 3
    attr = (entry_hash >> 8) & 0xF
    offset_mask = (1 << shift) - 1
    frame = (entry_hash >> 12) & MASK36
    ppn = ((frame << shift) & MASK36) | (vpn & offset_mask)
    return Page(mapped, size, ppn, perm, attr)


def translate(pasid, vpn, access, version):
    """What a walk of (pasid, vpn) for this access type returns."""
    page = page_entry(pasid, vpn, version)
    if not page.mapped or access & ~page.perm & 0xF:
        return Translation(True, 0, 0, 0, 0)
    return Translation(False, page.ppn, page.perm, page.attr, page.size)


def response_word(tag, status, translation):
    """The 60-bit response word for a translation."""
    if translation.fault:
        return tag << 48 | STATUS_FAULT << 46
    return (tag << 48 | status << 46 | translation.ppn << 10
            | translation.perm << 6 | translation.attr << 2 | translation.size)


def vector_line(pasid, vpn, version):
    page = page_entry(pasid, vpn, version)
    return "%05x %09x %d %d %d %09x %x %x" % (
        pasid, vpn, version, int(page.mapped), page.size, page.ppn, page.perm, page.attr)
