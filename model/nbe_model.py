import math
import re
from pathlib import Path

import nbe_arith
from nbe_arith import field, signed

# PACKAGE CONSTANTS
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "common" / "nbe_pkg.sv"


def package_constants(path=PACKAGE):
    pattern = re.compile(r"localparam\s+int\s+(?:unsigned\s+)?(\w+)\s*=\s*(\d+)\s*;")
    return {name: int(value) for name, value in pattern.findall(Path(path).read_text())}


PKG = package_constants()
N_TILES = PKG["N_TILES"]
MAX_ATOMS = PKG["MAX_ATOMS"]
TYPES = 1 << PKG["TYPE_BITS"]
NBFIX_ENTRIES = PKG["NBFIX_ENTRIES"]

# ID WORD
ID_INDEX_MASK = (1 << PKG["ATOM_INDEX_BITS"]) - 1
ID_END_GROUP = 1 << PKG["ID_EOG"]
ID_END_FRAME = 1 << PKG["ID_EOF"]
ID_EMPTY = 1 << PKG["ID_EMPTY"]

# FORCE RECORD
KIND_REDUCED = 0
KIND_STATIONARY = 1
MASK32 = 0xFFFFFFFF

# REGISTER MAP
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_RUN_COUNT = 0x00C
ADDR_ATOM_COUNT = 0x010
ADDR_TILES = 0x014
ADDR_LJ = 0x100
ADDR_LJ14 = 0x200
ADDR_NBFIX = 0x800
ID_VALUE = 0x4E424501
OKAY = 0
SLVERR = 2

# name, address, width, position in the configuration record
CONFIG_REGISTERS = (
    ("box_x", 0x020, 20, PKG["CFG_BOX_X"]),
    ("box_y", 0x024, 20, PKG["CFG_BOX_Y"]),
    ("box_z", 0x028, 20, PKG["CFG_BOX_Z"]),
    ("rc2", 0x02C, 24, PKG["CFG_RC2"]),
    ("ron2", 0x030, 24, PKG["CFG_RON2"]),
    ("inv_roff", 0x034, 18, PKG["CFG_INV_ROFF"]),
    ("inv_roff2", 0x038, 18, PKG["CFG_INV_ROFF2"]),
    ("k12", 0x03C, 20, PKG["CFG_K12"]),
    ("kr", 0x040, 20, PKG["CFG_KR"]),
    ("kc", 0x044, 20, PKG["CFG_KC"]),
    ("kc14", 0x048, 20, PKG["CFG_KC14"]),
)

# PHYSICAL CONSTANTS
COULOMB = 138.935458          # kJ mol^-1 nm e^-2
POSITION_SCALE = 1 << 14      # codes per nm
CHARGE_SCALE = 1 << 18        # codes per e
FORCE_SCALE = 1 << 10         # codes per kJ/mol/nm


# STORE WORD
def atom_word(index, x, y, z, charge, atom_type, mask=0):
    """Store word from field codes; x, y, z and charge may be negative integers."""
    word = x & 0xFFFFF
    word |= (y & 0xFFFFF) << 20
    word |= (z & 0xFFFFF) << 40
    word |= (charge & 0xFFFFF) << 60
    word |= (atom_type & 0x3F) << 80
    word |= (index & 0x3FF) << 86
    word |= (mask & ((1 << 128) - 1)) << 96
    return word


def atom_fields(word):
    return {
        "x": field(word, 0, 20),
        "y": field(word, 20, 20),
        "z": field(word, 40, 20),
        "charge": field(word, 60, 20),
        "type": field(word, 80, 6),
        "index": field(word, 86, 10),
        "mask": field(word, 96, 128),
    }


def mask_entry(offset, pair_class):
    """Mask bits that give class pair_class to the atom at offset (-32..-1, 1..32)."""
    if -32 <= offset <= -1:
        k = offset + 32
    elif 1 <= offset <= 32:
        k = offset + 31
    else:
        raise ValueError("offset %d is outside the mask window" % offset)
    return (pair_class & 3) << (2 * k)


# BROADCAST, PRELOAD AND CONFIGURATION RECORDS
def broadcast_record(word, lj, lj14, nbfix_row):
    record = word & ((1 << PKG["STORE_USED_BITS"]) - 1)
    record |= lj << PKG["BC_LJ"]
    record |= lj14 << PKG["BC_LJ14"]
    for entry, value in enumerate(nbfix_row):
        record |= value << (PKG["BC_NBFIX"] + PKG["NBFIX_BITS"] * entry)
    return record


def preload_record(word, lj, lj14, valid):
    record = word & ((1 << PKG["BC_MASK"]) - 1)
    record |= int(bool(valid)) << PKG["BC_VALID"]
    record |= lj << PKG["BC_LJ"]
    record |= lj14 << PKG["BC_LJ14"]
    return record


def stream_fields(record):
    """Pair fields of a broadcast record, as nbe_arith.pair_force takes them."""
    fields = atom_fields(record)
    fields["lj"] = field(record, PKG["BC_LJ"], PKG["LJ_BITS"])
    fields["lj14"] = field(record, PKG["BC_LJ14"], PKG["LJ_BITS"])
    fields["nbfix"] = field(record, PKG["BC_NBFIX"], PKG["NBFIX_BITS"] * NBFIX_ENTRIES)
    return fields


def stationary_fields(record):
    fields = atom_fields(record)
    del fields["mask"]
    fields["valid"] = bool(field(record, PKG["BC_VALID"], 1))
    fields["lj"] = field(record, PKG["BC_LJ"], PKG["LJ_BITS"])
    fields["lj14"] = field(record, PKG["BC_LJ14"], PKG["LJ_BITS"])
    return fields


def config_record(config):
    record = 0
    for name, _, width, position in CONFIG_REGISTERS:
        record |= (config[name] & ((1 << width) - 1)) << position
    return record


def config_fields(record):
    return {name: field(record, position, width) for name, _, width, position in CONFIG_REGISTERS}


def config_writes(config):
    return [(address, config[name]) for name, address, _, _ in CONFIG_REGISTERS]


# ID WORDS AND FORCE RECORDS
def id_word(index, end_group=False, end_frame=False):
    word = index & ID_INDEX_MASK
    if end_group or end_frame:
        word |= ID_END_GROUP
    if end_frame:
        word |= ID_END_FRAME
    return word


def empty_word(end_frame=False):
    word = ID_EMPTY | ID_END_GROUP
    if end_frame:
        word |= ID_END_FRAME
    return word


def force_record(kind, index, forces):
    record = 0
    for axis, value in enumerate(forces):
        record |= (value & MASK32) << (32 * axis)
    record |= (index & 0x3FF) << PKG["FO_INDEX"]
    record |= kind << PKG["FO_KIND"]
    return record


def record_fields(record):
    return {
        "forces": tuple(signed(field(record, 32 * axis, 32), 32) for axis in range(3)),
        "index": field(record, PKG["FO_INDEX"], 10),
        "kind": field(record, PKG["FO_KIND"], 1),
    }


def add_forces(total, forces, sign=1):
    return tuple((a + sign * b) & MASK32 for a, b in zip(total, forces))


# PHYSICAL ENCODING
def to_code(value, scale, width, name, signed_field=False):
    code = int(round(value * scale))
    low = -(1 << (width - 1)) if signed_field else 0
    high = (1 << (width - 1)) if signed_field else (1 << width)
    if not low <= code < high:
        raise ValueError("%s = %r does not fit %d bits" % (name, value, width))
    return code


def position_code(value_nm, box_code):
    """Position code wrapped into [0, box)."""
    return int(round(value_nm * POSITION_SCALE)) % box_code


def charge_code(charge_e):
    code = to_code(charge_e, CHARGE_SCALE, 20, "charge", signed_field=True)
    if code == -(1 << 19):
        raise ValueError("charge magnitude must stay below 2 e")
    return code & 0xFFFFF


def lj_entry(rmin_half_nm, eps_kj):
    """LJ table entry from Rmin/2 (nm) and the well depth eps (kJ/mol, positive)."""
    rmin = to_code(rmin_half_nm, 1 << 14, 14, "Rmin/2")
    root = to_code(math.sqrt(eps_kj), 1 << 12, 14, "sqrt eps")
    return rmin | root << 14


def nbfix_entry(partner_type, rmin_nm, eps_kj, valid=True):
    entry = int(bool(valid))
    entry |= (partner_type & 0x3F) << 1
    entry |= to_code(rmin_nm, 1 << 10, 11, "NBFIX Rmin") << 7
    entry |= to_code(eps_kj, 1 << 11, 12, "NBFIX eps") << 18
    return entry


def physical_atom(index, position_nm, charge_e, atom_type, config, mask=0):
    """Store word of an atom at a position in nm, folded into the box of config."""
    boxes = (config["box_x"], config["box_y"], config["box_z"])
    codes = [position_code(value, box) for value, box in zip(position_nm, boxes)]
    return atom_word(index, *codes, charge_code(charge_e), atom_type, mask)


def physical_config(box_nm, ron_nm, roff_nm, scale14, coulomb=COULOMB):
    """Configuration registers for a box (three lengths, nm), switching and cutoff distances."""
    if not 0 < ron_nm < roff_nm:
        raise ValueError("need 0 < ron < roff")
    k12 = roff_nm ** 6 / (roff_nm ** 6 - ron_nm ** 6)
    k6 = roff_nm ** 3 / (roff_nm ** 3 - ron_nm ** 3)
    config = {
        "box_x": to_code(box_nm[0], POSITION_SCALE, 19, "box x"),
        "box_y": to_code(box_nm[1], POSITION_SCALE, 19, "box y"),
        "box_z": to_code(box_nm[2], POSITION_SCALE, 19, "box z"),
        "rc2": to_code(roff_nm ** 2, 1 << 22, 24, "roff^2"),
        "ron2": to_code(ron_nm ** 2, 1 << 22, 24, "ron^2"),
        "inv_roff": to_code(1.0 / roff_nm, 1 << 16, 18, "1/roff"),
        "inv_roff2": to_code(1.0 / roff_nm ** 2, 1 << 16, 18, "1/roff^2"),
        "k12": to_code(k12, 1 << 16, 20, "k12"),
        "kr": to_code(k6 / k12, 1 << 16, 20, "k6/k12"),
        "kc": to_code(coulomb, 1 << 12, 20, "Coulomb constant"),
        "kc14": to_code(coulomb * scale14, 1 << 12, 20, "1-4 Coulomb constant"),
    }
    if config["ron2"] >= config["rc2"]:
        raise ValueError("RON2 must lie below RC2")
    return config


# TILE
class Tile:
    """One tile at slot level: active and shadow stationary atoms, accumulator and hold register."""

    def __init__(self, config):
        self.config = config_fields(config) if isinstance(config, int) else dict(config)
        self.active = 0
        self.shadow = 0
        self.accumulator = (0, 0, 0)

    def load(self, record):
        self.shadow = record

    def slot(self, valid, swap, member, record):
        """Returns the pair force and, for a swap tag, (stationary valid, stationary sum)."""
        stationary = stationary_fields(self.active)
        forces = (0, 0, 0)
        if valid:
            forces = nbe_arith.pair_force(stream_fields(record), stationary, self.config, member)
            self.accumulator = add_forces(self.accumulator, forces, -1)
        tag = None
        if swap:
            tag = (stationary["valid"], self.accumulator)
            self.accumulator = (0, 0, 0)
            self.active = self.shadow
        return forces, tag


# ARRAY
class Array:
    """The pair array as seen at its ports and registers."""

    def __init__(self, n_tiles=N_TILES):
        self.n_tiles = n_tiles
        self.store = {}
        self.lj = [None] * TYPES
        self.lj14 = [None] * TYPES
        self.nbfix = [[None] * NBFIX_ENTRIES for _ in range(TYPES)]
        self.config = {name: 0 for name, _, _, _ in CONFIG_REGISTERS}
        self.atom_count = 0
        self.run_count = 0

    # ATOM LOAD
    def load(self, word):
        self.store[field(word, 86, 10)] = word

    # REGISTERS
    def _table(self, address):
        if ADDR_LJ <= address < ADDR_LJ + 4 * TYPES:
            return self.lj, (address - ADDR_LJ) >> 2, None, PKG["LJ_BITS"]
        if ADDR_LJ14 <= address < ADDR_LJ14 + 4 * TYPES:
            return self.lj14, (address - ADDR_LJ14) >> 2, None, PKG["LJ_BITS"]
        if ADDR_NBFIX <= address < ADDR_NBFIX + 32 * TYPES:
            offset = address - ADDR_NBFIX
            return self.nbfix, offset >> 5, (offset >> 2) & 7, PKG["NBFIX_BITS"]
        return None

    def write(self, address, data, strobe=0xF):
        """Write while idle; returns the response code."""
        if address & 3 or strobe != 0xF:
            return SLVERR
        for name, register, width, _ in CONFIG_REGISTERS:
            if address == register:
                self.config[name] = data & ((1 << width) - 1)
                return OKAY
        if address == ADDR_ATOM_COUNT:
            self.atom_count = data & 0x7FF
            return OKAY
        if address == ADDR_CTRL:
            return OKAY
        table = self._table(address)
        if table is None:
            return SLVERR
        rows, row, entry, width = table
        if entry is None:
            rows[row] = data & ((1 << width) - 1)
        else:
            rows[row][entry] = data & ((1 << width) - 1)
        return OKAY

    def read(self, address):
        """Read while idle; returns (data, response code)."""
        fixed = {ADDR_ID: ID_VALUE, ADDR_STATUS: 0, ADDR_RUN_COUNT: self.run_count & 0xFFFF,
                 ADDR_ATOM_COUNT: self.atom_count, ADDR_TILES: self.n_tiles}
        if address in fixed:
            return fixed[address], OKAY
        for name, register, _, _ in CONFIG_REGISTERS:
            if address == register:
                return self.config[name], OKAY
        table = self._table(address) if address & 3 == 0 else None
        if table is None:
            return 0, SLVERR
        rows, row, entry, _ = table
        value = rows[row] if entry is None else rows[row][entry]
        if value is None:
            raise ValueError("table entry at 0x%03x was never written" % address)
        return value, OKAY

    # RECORDS SENT TO THE TILES
    def _parameters(self, atom_type):
        lj = self.lj[atom_type]
        lj14 = self.lj14[atom_type]
        if lj is None or lj14 is None:
            raise ValueError("LJ entries of type %d were never written" % atom_type)
        return lj, lj14

    def broadcast(self, index):
        if index not in self.store:
            raise ValueError("atom %d is streamed but was never loaded" % index)
        word = self.store[index]
        atom_type = field(word, 80, 6)
        row = self.nbfix[atom_type]
        if None in row:
            raise ValueError("NBFIX row of type %d is not fully written" % atom_type)
        return broadcast_record(word, *self._parameters(atom_type), row)

    def preload(self, index):
        valid = index < self.atom_count
        if not valid:
            return preload_record(self.store.get(index % MAX_ATOMS, 0), 0, 0, False)
        if index not in self.store:
            raise ValueError("stationary atom %d is below ATOM_COUNT but was never loaded" % index)
        word = self.store[index]
        return preload_record(word, *self._parameters(field(word, 80, 6)), True)

    # RUN
    def run(self, ids):
        """Evaluates one run; returns the reduced and the stationary records in their orders."""
        reduced = []
        stationary = []
        cfg = dict(self.config)
        group = 0
        finished = False
        tiles = self._group(group)
        sums = [(0, 0, 0)] * self.n_tiles
        for word in ids:
            if finished:
                raise ValueError("ID word after the end of frame")
            if word & ID_EMPTY:
                if not word & ID_END_GROUP:
                    raise ValueError("empty word without end of group")
            else:
                index = word & ID_INDEX_MASK
                stream = stream_fields(self.broadcast(index))
                member = index // self.n_tiles == group
                total = (0, 0, 0)
                for tile, stat in enumerate(tiles):
                    forces = nbe_arith.pair_force(stream, stat, cfg, member)
                    total = add_forces(total, forces)
                    sums[tile] = add_forces(sums[tile], forces, -1)
                reduced.append(force_record(KIND_REDUCED, index, total))
            if word & ID_END_GROUP:
                for tile, stat in enumerate(tiles):
                    if stat["valid"]:
                        stationary.append(force_record(KIND_STATIONARY, stat["index"], sums[tile]))
                group += 1
                tiles = self._group(group)
                sums = [(0, 0, 0)] * self.n_tiles
            if word & ID_END_FRAME:
                if not word & ID_END_GROUP:
                    raise ValueError("end of frame without end of group")
                finished = True
        if not finished:
            raise ValueError("the ID stream has no end-of-frame word")
        self.run_count += 1
        return reduced, stationary

    def _group(self, group):
        first = group * self.n_tiles
        return [stationary_fields(self.preload(first + tile)) for tile in range(self.n_tiles)]
