# ===========================================================================
# test_model.py : known-answer tests of the reference model
# ===========================================================================

import pytest

from vector_unit_model import (
    ALU_GROUPS, C16, CONTROL, CYCLES, ID, LD_GROUPS, MAC_GROUPS, OPS, R16, R32, SCRATCH,
    ST_GROUPS, STATUS, VADD, VAND, VLD, VMAC, VMUL, VNOP, VOR, VRSUM, VSEQ, VSLT, VST, VSUB,
    VXOR, Op, UndefinedRegister, VectorUnitModel, complex_q15, element_result, element_width, encode_op,
    join_elements, q15, q31)


def fill(value, width=32):
    """A group with every element of this width set to value."""
    return join_elements([value] * (512 // width), width)


def loaded(model, register, groups):
    model.execute(encode_op(VLD, C16, vd=register, groups=0xFFFF), groups)


def constant_register(model, register, value, width=32):
    loaded(model, register, [fill(value, width)] * 16)


def fresh(lane_mults=16):
    model = VectorUnitModel(lane_mults)
    for register in range(32):
        constant_register(model, register, 0)
    model.clear_counters()
    return model


# ---------------------------------------------------------------------------
# Fractional products
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("a, b, expected", [
    (0x4000, 0x4000, 0x2000),   # 0.5 * 0.5
    (0x7FFF, 0x7FFF, 0x7FFE),
    (0x8000, 0x8000, 0x8000),   # +1.0 does not fit and wraps
    (0x8000, 0x7FFF, 0x8001),
    (0xFFFF, 0x0001, 0xFFFF),   # arithmetic shift keeps -1
    (0x0001, 0x0001, 0x0000),
    (0xC000, 0x4000, 0xE000),   # -0.5 * 0.5
])
def test_q15(a, b, expected):
    assert q15(a, b) == expected


@pytest.mark.parametrize("a, b, expected", [
    (0x40000000, 0x40000000, 0x20000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x7FFFFFFF, 0x7FFFFFFF, 0x7FFFFFFE),
    (0xFFFFFFFF, 0xFFFFFFFF, 0x00000000),
    (0x80000000, 0x00000001, 0xFFFFFFFF),
    (0xC0000000, 0x40000000, 0xE0000000),
])
def test_q31(a, b, expected):
    assert q31(a, b) == expected


@pytest.mark.parametrize("a, b, expected", [
    (0x40004000, 0x40004000, 0x40000000),   # (0.5+0.5j)^2 = 0.5j
    (0x7FFF0000, 0x7FFF0000, 0x00008001),   # j * j = -1, truncated
    (0x00004000, 0x00004000, 0x00002000),   # real only
    (0x00008000, 0x80008000, 0x80008000),   # -1 * (-1-1j) wraps to (-1-1j)
    (0x80008000, 0x80008000, 0x00000000),   # imaginary sum 2^31 needs 33 bits
    (0x80008000, 0x7FFF8000, 0x0001FFFF),   # real sum 2^31 - 2^15
    (0x4000C000, 0x00004000, 0x2000E000),   # (-0.5+0.5j) * 0.5
])
def test_complex_product(a, b, expected):
    assert complex_q15(a, b) == expected


# ---------------------------------------------------------------------------
# Element results
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("opcode, etype, a, b, c, expected", [
    (VMAC, R16, 0x4000, 0x4000, 0x7FFF, 0x9FFF),              # accumulate wraps
    (VMAC, R32, 0x40000000, 0x40000000, 0x70000000, 0x90000000),
    (VMAC, C16, 0x40004000, 0x40004000, 0x0001FFFF, 0x4001FFFF),
    (VMAC, C16, 0x00007FFF, 0x00007FFF, 0x00000002, 0x00008000),  # real half wraps alone
    (VMUL, R16, 0x8000, 0x8000, 0x1234, 0x8000),
    (VADD, C16, 0xFFFF0001, 0x00010FFF, 0, 0x00001000),         # no carry between halves
    (VADD, C16, 0x0000FFFF, 0x00000001, 0, 0x00000000),
    (VADD, R16, 0x7FFF, 0x0001, 0, 0x8000),
    (VADD, R32, 0xFFFFFFFF, 0x00000001, 0, 0x00000000),
    (VSUB, R32, 0x80000000, 0x00000001, 0, 0x7FFFFFFF),
    (VSUB, C16, 0x00000000, 0x00010001, 0, 0xFFFFFFFF),
    (VSUB, R16, 0x0000, 0x0001, 0, 0xFFFF),
    (VAND, C16, 0xF0F0F0F0, 0xFF00FF00, 0, 0xF000F000),
    (VOR, R16, 0x00F0, 0x0F00, 0, 0x0FF0),
    (VXOR, R32, 0xFFFF0000, 0xFF00FF00, 0, 0x00FFFF00),
    (VSLT, R16, 0xFFFF, 0x0001, 0, 1),                          # signed compare
    (VSLT, R16, 0x0001, 0xFFFF, 0, 0),
    (VSLT, R32, 0x80000000, 0x7FFFFFFF, 0, 1),
    (VSLT, C16, 0x7FFF0001, 0x80000002, 0, 1),                  # real parts only
    (VSLT, C16, 0x00000002, 0x7FFF0001, 0, 0),
    (VSEQ, C16, 0x12340005, 0x56780005, 0, 1),
    (VSEQ, R32, 0x12340005, 0x56780005, 0, 0),
    (VSEQ, R16, 0x8000, 0x8000, 0, 1),
])
def test_element_result(opcode, etype, a, b, c, expected):
    assert element_result(opcode, etype, a, b, c) == expected


# ---------------------------------------------------------------------------
# Ops on registers
# ---------------------------------------------------------------------------

def test_unmasked_add_and_store():
    model = fresh()
    constant_register(model, 5, 0x00010002)
    constant_register(model, 6, 0x00030004)
    model.execute(encode_op(VADD, C16, vd=7, vs1=5, vs2=6))
    beats = model.execute(encode_op(VST, C16, vs1=7, groups=0x8001))
    assert beats == [(0, fill(0x00040006)), (15, fill(0x00040006))]
    assert model.alu_groups == 16 and model.st_groups == 2


def test_mask_bit_is_lsb_of_slot():
    model = fresh()
    # Bit 16 set only: r16 element 1 is active, no r32 element is.
    mask = 1 << 16 | 0xFFFE
    loaded(model, 1, [mask] + [0] * 15)
    constant_register(model, 5, 0x11111111)
    model.execute(encode_op(VADD, R16, vd=8, vs1=5, vs2=5, masked=1, vm=1))
    assert model.read_group(8, 0) == 0x2222 << 16
    assert model.alu_groups == 1
    model.execute(encode_op(VADD, R32, vd=9, vs1=5, vs2=5, masked=1, vm=1))
    assert model.read_group(9, 0) == 0
    assert model.alu_groups == 1   # group 0 is inactive for 32-bit elements


def test_masked_mac_keeps_inactive_elements():
    model = fresh()
    mask = join_elements([1, 0] * 8, 32)
    loaded(model, 2, [mask] * 16)
    constant_register(model, 5, 0x4000)
    constant_register(model, 6, 0x4000)
    constant_register(model, 8, 0x1000)
    model.execute(encode_op(VMAC, R32, vd=8, vs1=5, vs2=6, masked=1, vm=2))
    expected = join_elements([0x1000, 0x1000] * 8, 32)  # q31 of tiny values is 0
    assert model.read_group(8, 3) == expected
    constant_register(model, 5, 0x40000000)
    constant_register(model, 6, 0x40000000)
    model.execute(encode_op(VMAC, R32, vd=8, vs1=5, vs2=6, masked=1, vm=2))
    assert model.read_group(8, 3) == join_elements([0x20001000, 0x1000] * 8, 32)
    assert model.mac_groups == 32


def test_inactive_groups_take_no_issue():
    model = fresh()
    loaded(model, 3, [1 if g in (2, 9) else 0 for g in range(16)])
    model.execute(encode_op(VMUL, C16, vd=10, vs1=4, vs2=5, masked=1, vm=3))
    assert model.mac_groups == 2
    model.execute(encode_op(VMUL, C16, vd=10, vs1=4, vs2=5, masked=0, vm=3))
    assert model.mac_groups == 18


def test_reduction_sums_active_elements():
    model = fresh()
    loaded(model, 12, [join_elements(list(range(1, 33)), 16)] * 16)
    constant_register(model, 13, 0xAAAA, 16)
    model.execute(encode_op(VRSUM, R16, vd=13, vs1=12))
    assert model.read_group(13, 0) == join_elements([528] + [0xAAAA] * 31, 16)


def test_reduction_complex_halves_wrap():
    model = fresh()
    loaded(model, 12, [fill(0x80017FFF)] * 16)
    model.execute(encode_op(VRSUM, C16, vd=14, vs1=12))
    # 16 * 0x7FFF = 0x7FFF0 and 16 * 0x8001 = 0x80010, each kept to 16 bits
    assert model.read_group(14, 5) & 0xFFFFFFFF == 0x0010FFF0


def test_reduction_element_zero_inactive():
    model = fresh()
    mask = join_elements([0, 1] + [0] * 14, 32)
    loaded(model, 0, [mask] * 16)
    constant_register(model, 12, 7)
    constant_register(model, 15, 0x55)
    model.execute(encode_op(VRSUM, R32, vd=15, vs1=12, masked=1, vm=0))
    # Only element 1 is active, and element 0 still takes the sum
    assert model.read_group(15, 0) == join_elements([7] + [0x55] * 15, 32)
    assert model.alu_groups == 16


def test_reduction_into_mask_register_updates_summary():
    model = fresh()
    constant_register(model, 12, 0)
    model.execute(encode_op(VRSUM, R32, vd=2, vs1=12))
    assert model.summary[32][2] == [False] * 16
    loaded(model, 12, [fill(0) | (1 if g == 4 else 0) for g in range(16)])
    model.execute(encode_op(VRSUM, R32, vd=2, vs1=12))
    assert model.summary[32][2] == [g == 4 for g in range(16)]
    model.clear_counters()
    model.execute(encode_op(VADD, R32, vd=20, vs1=21, vs2=22, masked=1, vm=2))
    assert model.alu_groups == 1


def test_compare_writes_mask():
    model = fresh()
    loaded(model, 5, [join_elements(list(range(16)), 32)] * 16)
    constant_register(model, 6, 8)
    model.execute(encode_op(VSLT, R32, vd=1, vs1=5, vs2=6))
    assert model.read_group(1, 0) == join_elements([1] * 8 + [0] * 8, 32)
    assert model.summary[32][1] == [True] * 16


def test_load_groups_ascending_and_masked():
    model = fresh()
    beats = [fill(0x1111), fill(0x2222), fill(0x3333)]
    model.execute(encode_op(VLD, R32, vd=20, groups=0x8012), beats)
    assert model.read_group(20, 1) == fill(0x1111)
    assert model.read_group(20, 4) == fill(0x2222)
    assert model.read_group(20, 15) == fill(0x3333)
    assert model.read_group(20, 0) == 0
    mask = join_elements([1, 0] * 16, 16)
    loaded(model, 3, [mask] * 16)
    model.execute(encode_op(VLD, R16, vd=20, groups=0x0002, masked=1, vm=3), [fill(0xFFFFFFFF)])
    assert model.read_group(20, 1) == join_elements([0xFFFF, 0x0000] * 16, 16)
    assert model.ld_groups == 4 + 16


def test_masked_load_follows_element_width():
    model = fresh()
    # Each 32-bit element has its lower mask bit set and its upper one clear,
    # or the reverse
    mask = join_elements([1, 0, 0, 1] * 8, 16)
    loaded(model, 2, [mask] * 16)
    model.execute(encode_op(VLD, R32, vd=21, groups=0x0001, masked=1, vm=2), [fill(0xFFFFFFFF)])
    assert model.read_group(21, 0) == join_elements([0xFFFFFFFF, 0] * 8, 32)
    model.execute(encode_op(VLD, R16, vd=22, groups=0x0001, masked=1, vm=2), [fill(0xFFFFFFFF)])
    assert model.read_group(22, 0) == join_elements([0xFFFF, 0, 0, 0xFFFF] * 8, 16)


def test_empty_group_field_retires():
    model = fresh()
    assert Op(encode_op(VLD, C16, vd=20, groups=0)).load_beats == 0
    model.execute(encode_op(VLD, C16, vd=20, groups=0), [])
    assert model.execute(encode_op(VST, C16, vs1=20, groups=0)) == []
    assert model.ops == 2 and model.ld_groups == 0 and model.st_groups == 0


def test_store_ignores_mask():
    model = fresh()
    constant_register(model, 9, 0x12345678)
    loaded(model, 0, [0] * 16)
    beats = model.execute(encode_op(VST, R16, vs1=9, groups=0x0001, masked=1, vm=0))
    assert beats == [(0, fill(0x12345678))]


def test_reserved_ops_have_no_effect():
    model = fresh()
    constant_register(model, 5, 3)
    model.clear_counters()
    before = [list(r) for r in model.regs]
    words = [encode_op(VNOP, C16, vd=5, vs1=5, vs2=5, groups=0xFFFF, reserved=(1 << 56) - 1),
             encode_op(13, R32, vd=5), encode_op(14, R16, vd=5), encode_op(15, C16, vd=5),
             encode_op(VADD, 3, vd=5, vs1=5, vs2=5)]
    for word in words:
        assert Op(word).load_beats == 0
        model.execute(word)
    assert model.regs == before
    assert model.ops == len(words) and model.alu_groups == 0 and model.ld_groups == 0


def test_reserved_type_memory_ops_move_groups():
    model = fresh()
    word = encode_op(VLD, 3, vd=5, groups=0x8421)
    assert Op(word).load_beats == 4
    assert element_width(3) == 16


def test_reserved_bits_ignored():
    model = fresh()
    constant_register(model, 5, 3)
    model.execute(encode_op(VADD, R32, vd=6, vs1=5, vs2=5, groups=0x1234, reserved=0xDEADBEEF))
    assert model.read_group(6, 0) == fill(6)


def test_unmasked_alu_needs_no_old_destination():
    model = fresh()
    model.reset_core()
    constant_register(model, 5, 0x00010002)
    model.execute(encode_op(VSUB, C16, vd=6, vs1=5, vs2=5))
    assert model.read_group(6, 9) == 0
    with pytest.raises(UndefinedRegister):
        model.execute(encode_op(VMAC, C16, vd=7, vs1=5, vs2=5))


def test_same_register_as_source_and_destination():
    model = fresh()
    constant_register(model, 7, 0x00020003)
    model.execute(encode_op(VMAC, C16, vd=7, vs1=7, vs2=7))
    # (3+2j)^2 = 5+12j, scaled by 2^-15 to zero, added to the old value
    assert model.read_group(7, 0) == fill(0x00020003)


def test_undefined_after_reset():
    model = fresh()
    model.reset_core()
    with pytest.raises(UndefinedRegister):
        model.execute(encode_op(VST, C16, vs1=4, groups=1))
    assert model.summary[16][0] == [True] * 16
    assert model.ops == 1


# ---------------------------------------------------------------------------
# Register port
# ---------------------------------------------------------------------------

def test_register_port():
    model = fresh(lane_mults=8)
    assert model.read_register(ID) == 0x56550108
    model.write_register(ID, 0)
    assert model.read_register(ID) == 0x56550108
    model.write_register(SCRATCH, 0xCAFEF00D)
    assert model.read_register(SCRATCH) == 0xCAFEF00D
    assert model.read_register(0x203) == 0
    model.write_register(0x3FF, 0xFFFFFFFF)
    assert model.read_register(0x3FF) == 0
    assert model.read_register(CONTROL) == 0
    model.unexpected_beat()
    assert model.read_register(STATUS, idle=True) == 3
    model.write_register(STATUS, 1)
    assert model.read_register(STATUS, idle=False) == 2
    model.write_register(STATUS, 2)
    assert model.read_register(STATUS, idle=False) == 0


def test_counters_and_clear():
    model = fresh()
    model.execute(encode_op(VADD, R32, vd=6, vs1=5, vs2=5))
    model.execute(encode_op(VMUL, R32, vd=6, vs1=5, vs2=5))
    model.execute(encode_op(VST, R32, vs1=6, groups=0x00FF))
    model.tick(100)
    assert [model.read_register(a) for a in (OPS, MAC_GROUPS, ALU_GROUPS, LD_GROUPS, ST_GROUPS, CYCLES)] \
        == [3, 16, 16, 0, 8, 100]
    model.write_register(CONTROL, 1)
    assert [model.read_register(a) for a in (OPS, MAC_GROUPS, CYCLES)] == [0, 0, 0]
    model.ops = 0xFFFFFFFF
    model.execute(encode_op(VNOP))
    assert model.read_register(OPS) == 0


def test_lane_mults_range():
    with pytest.raises(ValueError):
        VectorUnitModel(lane_mults=6)
