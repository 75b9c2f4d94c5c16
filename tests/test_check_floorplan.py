# -----------------------------------------------------------------------------
# test_check_floorplan.py : the top's shadow rule of check_floorplan.py on bad
# and good layouts
# -----------------------------------------------------------------------------

# The layouts are small dictionaries in the form that the script's database
# dump gives, so the rule is judged without a database.

import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import check_floorplan  # noqa: E402

HEADER = [226.8, 0.0, 398.736, 95.04]


def block(name, master, box):
    return {"name": name, "master": master, "type": "BLOCK", "block": True, "box": box,
            "orient": "R0", "placed": "FIRM"}


def register(name, x, y):
    return {"name": name, "master": "SDFHx1_ASAP7_75t_R", "type": "CORE", "block": False,
            "box": [x, y, x + 1.0, y + 0.27], "orient": "R0", "placed": "PLACED"}


def layout(extra):
    """Every group of registers west of the header, and the extra cells."""
    insts = [block("u_header", "zsa_header", HEADER)]
    for core in range(4):
        insts.append(register(f"g_link\\[{core}\\].u_link_pipe.data_q", 150.0 + core, 70.0))
    for bank in range(3):
        insts.append(register(f"u_response_router.g_bank\\[{bank}\\].data_q", 200.0 + bank, 90.0))
    return insts + extra


def failures(insts):
    report = check_floorplan.Report()
    macros = [i for i in insts if i["block"]]
    check_floorplan.shadow_registers(insts, macros, report)
    return report.failures


def test_registers_west_of_the_shadow_pass():
    assert failures(layout([])) == []


def test_register_over_the_header_fails():
    found = failures(layout([register("u_request_arbiter.req_data_q", 300.0, 97.0)]))
    assert any("top registers over the header's shadow" in text for text in found)


def test_east_bank_east_of_the_header_fails():
    found = failures(layout([register("u_response_router.g_bank\\[2\\].late_q", 240.0, 100.0)]))
    assert any("downlink bank 2 reach x = 241.00 um" in text for text in found)


def test_missing_header_fails():
    insts = [i for i in layout([]) if not i["block"]]
    found = failures(insts)
    assert any("0 header partitions placed" in text for text in found)
