#!/usr/bin/env python3
"""Auckland-IOTLB reference model."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import page_table  # noqa: E402
import pipeline  # noqa: E402

VECTORS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases",
                       "page_table_vectors.txt")

# Pages chosen to cover every page size, mapped and unmapped pages, PASIDs
# with bit 19 set, and one page at two versions.
VECTOR_PAGES = [
    (0xB05E5, 0x92161D100, 2), (0x63A7D, 0xB40E090F3, 2), (0x49CE4, 0xCAC374480, 1),
    (0x37057, 0xF2096A55C, 1), (0xDC3F8, 0xB602AECBB, 1), (0x00E3C, 0xA3B00C74E, 0),
    (0x55E12, 0x2133B14E2, 0), (0x9C20F, 0x77B9CAEAE, 3), (0x2D8FD, 0x7E1D5A420, 1),
    (0x8A001, 0x000123456, 0), (0x8A001, 0x000123456, 1), (0x8A001, 0x000123457, 1),
]


USAGE = """usage: python3 model/iotlb_model.py predict|spread|selftest|vectors
  predict    hit latency and lookup rate of the testbench's workloads
  spread     lookup rate of the workload over 20 walker latency sequences
  selftest   the page tables against the reference vectors
  vectors    the reference vectors, as tests/cases/page_table_vectors.txt holds them"""


def write_vectors(out):
    out.write("# pasid vpn version mapped size ppn perm attr, from python3 model/iotlb_model.py vectors\n")
    for pasid, vpn, version in VECTOR_PAGES:
        out.write(page_table.vector_line(pasid, vpn, version) + "\n")


def selftest():
    failures = 0
    count = 0
    with open(VECTORS) as vectors:
        for line in vectors:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            pasid, vpn = int(fields[0], 16), int(fields[1], 16)
            version, mapped, size = int(fields[2]), int(fields[3]), int(fields[4])
            ppn, perm, attr = int(fields[5], 16), int(fields[6], 16), int(fields[7], 16)
            page = page_table.page_entry(pasid, vpn, version)
            count += 1
            if (int(page.mapped), page.size, page.perm, page.attr) != (mapped, size, perm, attr) or \
                    (mapped and page.ppn != ppn):
                print("page table differs: %s" % line.strip())
                failures += 1

    # the translation follows the permissions
    page = page_table.page_entry(0x8A001, 0x000123456, 0)
    allowed = page_table.translate(0x8A001, 0x000123456, 1, 0)
    if allowed.fault or allowed.ppn != page.ppn:
        print("a read of a mapped page must translate")
        failures += 1
    for access in range(16):
        result = page_table.translate(0x8A001, 0x000123456, access, 0)
        if result.fault != bool(access & ~page.perm & 0xF):
            print("access %x: fault %s against permissions %x" % (access, result.fault, page.perm))
            failures += 1

    print("%d vectors, %d failures" % (count, failures))
    return failures == 0


def predict():
    latency = pipeline.hit_latency()
    rate, sweep_share = pipeline.workload_rate()
    print("hit_latency_cycles %d" % latency)
    print("lookups_per_kcycle %d" % rate)
    print("sweep slot share %.2f" % sweep_share)
    return True


def spread(count=20):
    rates = []
    for walker_seed in range(1, count + 1):
        rate, _ = pipeline.workload_rate(walker_seed=walker_seed)
        rates.append(rate)
        print("walker seed %2d lookups_per_kcycle %d" % (walker_seed, rate))
    mean = sum(rates) / count
    deviation = (sum((rate - mean) ** 2 for rate in rates) / (count - 1)) ** 0.5
    print("lookups_per_kcycle mean %.1f, standard deviation %.1f, range %d to %d" % (
        mean, deviation, min(rates), max(rates)))
    return True


def main(argv):
    command = argv[1] if len(argv) > 1 else "predict"
    if command == "predict":
        return 0 if predict() else 1
    if command == "spread":
        return 0 if spread() else 1
    if command == "selftest":
        return 0 if selftest() else 1
    if command == "vectors":
        write_vectors(sys.stdout)
        return 0
    print(USAGE)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
