# ===========================================================================
# vector_unit_model.py : architectural reference model of the vector unit
# ===========================================================================
"""Architectural reference model of the vector unit.

The model executes decoded ops one at a time in the order of acceptance,
which is the result that the unit must give (specification section 3.3).
It holds the 32 vector registers, the mask summaries that decide which
groups issue, the counters and the registers of the register port.
"""

# ---------------------------------------------------------------------------
# Encodings
# ---------------------------------------------------------------------------

VNOP, VMAC, VMUL, VADD, VSUB, VAND, VOR, VXOR, VSLT, VSEQ, VRSUM, VLD, VST = range(13)

C16, R16, R32, RESERVED_ETYPE = range(4)

MAC_OPS = (VMAC, VMUL)
ALU_OPS = (VADD, VSUB, VAND, VOR, VXOR, VSLT, VSEQ, VRSUM)

NUM_REGISTERS = 32
NUM_GROUPS = 16
GROUP_BITS = 512

ID = 0x000
STATUS = 0x001
CONTROL = 0x002
SCRATCH = 0x003
OPS = 0x004
MAC_GROUPS = 0x005
ALU_GROUPS = 0x006
LD_GROUPS = 0x007
ST_GROUPS = 0x008
CYCLES = 0x009

ID_MAGIC = 0x5655
ID_VERSION = 0x01

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
GROUP_MASK = (1 << GROUP_BITS) - 1


# ---------------------------------------------------------------------------
# Op words
# ---------------------------------------------------------------------------

def encode_op(opcode, etype=C16, vd=0, vs1=0, vs2=0, masked=0, vm=0, groups=0, reserved=0):
    """Pack the fields of an op into its 96-bit word."""
    word = opcode & 0xF
    word |= (etype & 0x3) << 4
    word |= (vd & 0x1F) << 6
    word |= (vs1 & 0x1F) << 11
    word |= (vs2 & 0x1F) << 16
    word |= (masked & 0x1) << 21
    word |= (vm & 0x3) << 22
    word |= (groups & 0xFFFF) << 24
    word |= (reserved & ((1 << 56) - 1)) << 40
    return word


class Op:
    """Fields of a decoded op word."""

    def __init__(self, word):
        self.word = word
        self.opcode = word & 0xF
        self.etype = (word >> 4) & 0x3
        self.vd = (word >> 6) & 0x1F
        self.vs1 = (word >> 11) & 0x1F
        self.vs2 = (word >> 16) & 0x1F
        self.masked = (word >> 21) & 0x1
        self.vm = (word >> 22) & 0x3
        self.groups = (word >> 24) & 0xFFFF

    @property
    def has_effect(self):
        if self.opcode in (VLD, VST):
            return True
        return 1 <= self.opcode <= 12 and self.etype != RESERVED_ETYPE

    @property
    def load_beats(self):
        """Beats that the op takes from the load port."""
        if self.opcode == VLD and self.has_effect:
            return bin(self.groups).count("1")
        return 0


# ---------------------------------------------------------------------------
# Element arithmetic
# ---------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def element_width(etype):
    return 16 if etype in (R16, RESERVED_ETYPE) else 32


def q15(a, b):
    """Fractional r16 product: 32-bit product shifted right by 15, kept to 16 bits."""
    return ((signed(a, 16) * signed(b, 16)) >> 15) & MASK16


def q31(a, b):
    """Fractional r32 product: 64-bit product shifted right by 31, kept to 32 bits."""
    return ((signed(a, 32) * signed(b, 32)) >> 31) & MASK32


def complex_q15(a, b):
    """Fractional c16 product, real part in bits 15:0 and imaginary part in 31:16."""
    ar, ai = signed(a, 16), signed(a >> 16, 16)
    br, bi = signed(b, 16), signed(b >> 16, 16)
    real = ((ar * br - ai * bi) >> 15) & MASK16
    imag = ((ar * bi + ai * br) >> 15) & MASK16
    return (imag << 16) | real


def add_halves(a, b, subtract=False):
    """Add or subtract the two 16-bit halves of a c16 element separately."""
    result = 0
    for shift in (0, 16):
        x = (a >> shift) & MASK16
        y = (b >> shift) & MASK16
        result |= ((x - y if subtract else x + y) & MASK16) << shift
    return result


def element_result(opcode, etype, a, b, c):
    """Result of one active element: a is vs1, b is vs2, c is the old vd."""
    if etype == R16:
        width, mask = 16, MASK16
    else:
        width, mask = 32, MASK32
    if opcode in (VMAC, VMUL):
        if etype == C16:
            product = complex_q15(a, b)
            return add_halves(c, product) if opcode == VMAC else product
        product = q15(a, b) if etype == R16 else q31(a, b)
        return (c + product) & mask if opcode == VMAC else product
    if opcode in (VADD, VSUB):
        if etype == C16:
            return add_halves(a, b, subtract=(opcode == VSUB))
        return (a + b) & mask if opcode == VADD else (a - b) & mask
    if opcode == VAND:
        return a & b
    if opcode == VOR:
        return a | b
    if opcode == VXOR:
        return a ^ b
    if opcode in (VSLT, VSEQ):
        compare_width = 16 if etype == C16 else width
        x, y = signed(a, compare_width), signed(b, compare_width)
        return int(x < y) if opcode == VSLT else int(x == y)
    raise ValueError(f"opcode {opcode} has no element result")


def group_elements(group, width):
    count = GROUP_BITS // width
    mask = (1 << width) - 1
    return [(group >> (width * e)) & mask for e in range(count)]


def join_elements(elements, width):
    group = 0
    for e, value in enumerate(elements):
        group |= (value & ((1 << width) - 1)) << (width * e)
    return group


def any_active(group, width):
    """Mask summary bit of one group: any element slot of this width with its LSB set."""
    return any((group >> (width * e)) & 1 for e in range(GROUP_BITS // width))


# ---------------------------------------------------------------------------
# Unit model
# ---------------------------------------------------------------------------

class UndefinedRegister(Exception):
    """An op read a register group whose content is undefined after a core reset."""


class VectorUnitModel:
    """Registers, summaries, counters and register port of one vector unit."""

    def __init__(self, lane_mults=16):
        if lane_mults not in (4, 8, 16):
            raise ValueError("LANE_MULTS takes 4, 8 or 16")
        self.lane_mults = lane_mults
        self.scratch = 0
        self.load_error = False
        self.reset_core()

    # Reset
    def reset_core(self):
        """Core reset: register content undefined, summaries active and valid, counters zero."""
        self.regs = [[None] * NUM_GROUPS for _ in range(NUM_REGISTERS)]
        self.summary = {16: [[True] * NUM_GROUPS for _ in range(4)],
                        32: [[True] * NUM_GROUPS for _ in range(4)]}
        self.clear_counters()
        self.load_error = False

    def clear_counters(self):
        self.ops = 0
        self.mac_groups = 0
        self.alu_groups = 0
        self.ld_groups = 0
        self.st_groups = 0
        self.cycles = 0

    # Register content
    def read_group(self, register, group):
        value = self.regs[register][group]
        if value is None:
            raise UndefinedRegister(f"v{register} group {group} is undefined")
        return value

    def write_group(self, register, group, value):
        self.regs[register][group] = value & GROUP_MASK

    def set_register(self, register, groups):
        for group, value in enumerate(groups):
            self.write_group(register, group, value)
        if register < 4:
            for group in range(NUM_GROUPS):
                self.update_summary(register, group)

    def update_summary(self, register, group):
        if register >= 4:
            return
        value = self.regs[register][group]
        for width in (16, 32):
            self.summary[width][register][group] = any_active(value, width)

    # Masks
    def element_active(self, op, group, element, width):
        if not op.masked:
            return True
        mask_group = self.read_group(op.vm, group)
        return bool((mask_group >> (width * element)) & 1)

    def group_issues(self, op, group):
        """A compute op issues a group unless its mask summary is valid and inactive."""
        if not op.masked:
            return True
        return self.summary[element_width(op.etype)][op.vm][group]

    # Execution
    def execute(self, word, beats=()):
        """Execute one accepted op. Returns the store beats as (group, data) pairs."""
        op = Op(word)
        self.ops += 1
        if not op.has_effect:
            return []
        if op.opcode == VLD:
            self._load(op, list(beats))
            return []
        if op.opcode == VST:
            return self._store(op)
        if op.opcode == VRSUM:
            self._reduce(op)
            return []
        self._compute(op)
        return []

    def _load(self, op, beats):
        if len(beats) != op.load_beats:
            raise ValueError(f"load takes {op.load_beats} beats, {len(beats)} given")
        width = element_width(op.etype)
        for group in range(NUM_GROUPS):
            if not (op.groups >> group) & 1:
                continue
            beat = beats.pop(0) & GROUP_MASK
            if op.masked:
                old = self.regs[op.vd][group]
                new = group_elements(beat, width)
                if old is None:
                    old_elements = [None] * len(new)
                else:
                    old_elements = group_elements(old, width)
                merged = []
                for e in range(len(new)):
                    if self.element_active(op, group, e, width):
                        merged.append(new[e])
                    elif old_elements[e] is None:
                        raise UndefinedRegister(f"v{op.vd} group {group} is partly undefined")
                    else:
                        merged.append(old_elements[e])
                self.write_group(op.vd, group, join_elements(merged, width))
            else:
                self.write_group(op.vd, group, beat)
            self.update_summary(op.vd, group)
            self.ld_groups += 1

    def _store(self, op):
        beats = []
        for group in range(NUM_GROUPS):
            if (op.groups >> group) & 1:
                beats.append((group, self.read_group(op.vs1, group)))
                self.st_groups += 1
        return beats

    def _compute(self, op):
        width = element_width(op.etype)
        for group in range(NUM_GROUPS):
            if not self.group_issues(op, group):
                continue
            if op.opcode in MAC_OPS:
                self.mac_groups += 1
            else:
                self.alu_groups += 1
            a = group_elements(self.read_group(op.vs1, group), width)
            b = group_elements(self.read_group(op.vs2, group), width)
            if op.opcode == VMAC or op.masked:
                c = group_elements(self.read_group(op.vd, group), width)
            else:
                c = [0] * len(a)
            result = list(c)
            for e in range(len(c)):
                if self.element_active(op, group, e, width):
                    result[e] = element_result(op.opcode, op.etype, a[e], b[e], c[e])
            self.write_group(op.vd, group, join_elements(result, width))
            self.update_summary(op.vd, group)

    def _reduce(self, op):
        width = element_width(op.etype)
        for group in range(NUM_GROUPS):
            if not self.group_issues(op, group):
                continue
            self.alu_groups += 1
            source = group_elements(self.read_group(op.vs1, group), width)
            active = [self.element_active(op, group, e, width) for e in range(len(source))]
            total = 0
            for value, is_active in zip(source, active):
                if is_active:
                    total = add_halves(total, value) if op.etype == C16 else total + value
            total &= (1 << width) - 1
            destination = group_elements(self.read_group(op.vd, group), width)
            # Element 0 takes the sum in every active group, active or not itself.
            destination[0] = total
            self.write_group(op.vd, group, join_elements(destination, width))
            self.update_summary(op.vd, group)

    # Load port
    def unexpected_beat(self):
        """A load beat that no accepted load expects."""
        self.load_error = True

    # Register port
    def read_register(self, address, idle=True):
        address &= 0x3FF
        if address == ID:
            return (ID_MAGIC << 16) | (ID_VERSION << 8) | self.lane_mults
        if address == STATUS:
            return int(bool(idle)) | (int(self.load_error) << 1)
        if address == CONTROL:
            return 0
        if address == SCRATCH:
            return self.scratch
        counters = {OPS: self.ops, MAC_GROUPS: self.mac_groups, ALU_GROUPS: self.alu_groups,
                    LD_GROUPS: self.ld_groups, ST_GROUPS: self.st_groups, CYCLES: self.cycles}
        if address in counters:
            return counters[address] & MASK32
        return 0

    def write_register(self, address, value):
        address &= 0x3FF
        value &= MASK32
        if address == STATUS and value & 0x2:
            self.load_error = False
        elif address == CONTROL and value & 0x1:
            self.clear_counters()
        elif address == SCRATCH:
            self.scratch = value

    def tick(self, cycles=1):
        """Advance the clk cycle counter."""
        self.cycles += cycles
