# Policy mapper reference model

PIPES = 8
SSIDS = 32
CLIENTS = 256
BANKS = 6
ACL_BANKS = (0, 1, 2, 3)
QOS_BANKS = (4, 5)
BANK_ENTRIES = 128
POLICERS = 128
POLICER_PROFILES = 26
LATENCY = 11

TIME_MODULUS = 1 << 28
HALF_WRAP = 1 << 27
TOKEN_SHIFT = 14
FORWARD_DISTANCE = 4

GREEN = 0
YELLOW = 1
RED = 2

OKAY = 0
SLVERR = 2

REGION_TOP = 0
REGION_BROADCAST = 15


class ModelError(Exception):
    pass


# Named bit fields: (name, low bit, width)
class Layout:
    def __init__(self, *fields):
        self.fields = fields
        self.names = [name for name, _, _ in fields]
        self.width = max(low + width for _, low, width in fields)

    def pack(self, values):
        word = 0
        for name, low, width in self.fields:
            value = values.get(name, 0)
            if value < 0 or value >= 1 << width:
                raise ModelError(f"field {name} = {value} does not fit {width} bits")
            word |= value << low
        return word

    def unpack(self, word):
        return {name: (word >> low) & ((1 << width) - 1) for name, low, width in self.fields}


DESCRIPTOR = Layout(
    ("ssid", 0, 5),
    ("client", 5, 8),
    ("vlan", 13, 12),
    ("mac_hash", 25, 8),
    ("length", 33, 14),
    ("ip_proto", 47, 8),
    ("dscp", 55, 6),
    ("l4_dport", 61, 16),
    ("l4_sport", 77, 16),
    ("l3_class", 93, 3),
)

RESULT = Layout(
    ("acl_action", 0, 8),
    ("qos_action", 8, 8),
    ("vlan", 16, 12),
    ("client", 28, 8),
    ("policer", 36, 7),
    ("ssid", 43, 5),
    ("role", 48, 4),
    ("color", 52, 2),
    ("drop", 54, 1),
    ("lost", 55, 1),
    ("client_hit", 56, 1),
    ("acl_hit", 57, 1),
    ("qos_hit", 58, 1),
    ("policed", 59, 1),
    ("fill_drop", 60, 1),
)

SSID_PROFILE = Layout(
    ("default_action", 0, 8),
    ("tuple_enable", 8, 6),
    ("default_qos", 16, 8),
)

CLIENT_ENTRY = Layout(
    ("valid", 0, 1),
    ("role", 1, 4),
    ("pool_base", 5, 12),
    ("pool_log2", 17, 3),
    ("use_pool", 20, 1),
    ("policer", 21, 7),
    ("policed", 28, 1),
)

TUPLE_ENTRY = Layout(
    ("tag", 0, 47),
    ("action", 47, 8),
    ("priority", 55, 4),
    ("valid", 59, 1),
)

KEY_FORMAT_A = Layout(
    ("role", 0, 4),
    ("ssid", 4, 5),
    ("ip_proto", 9, 8),
    ("l4_dport", 17, 16),
    ("l4_sport", 33, 16),
    ("l3_class", 49, 3),
)

KEY_FORMAT_Q = Layout(
    ("role", 0, 4),
    ("vlan", 4, 12),
    ("dscp", 16, 6),
    ("ip_proto", 22, 8),
    ("l4_dport", 30, 16),
    ("l3_class", 46, 3),
)

KEY_BITS = 54
INDEX_BITS = 7
TAG_BITS = 47

# Register offsets and the bits each register keeps
TOP_TIME_NOW = 0x0000
TOP_DROP_THRESHOLD = 0x0004
TOP_STATUS = 0x0008
TOP_SSID_PROFILE = 0x0100

SLICE_STATUS = 0x0000
SLICE_CLEAR = 0x0004
SLICE_POLICER_SETUP = 0x0008
SLICE_LOST_COUNT = 0x000C
SLICE_KEY_MASK = 0x0040
SLICE_PROFILE = 0x0400
SLICE_CLIENT = 0x0800
SLICE_TUPLE = 0x1000

PROFILE_WORDS = ("cir", "cbs", "pir", "pbs")
PROFILE_WORD_MASKS = {"cir": 0xFFF, "cbs": 0x3FFFF, "pir": 0xFFF, "pbs": 0x3FFFF}
SSID_PROFILE_MASK = 0x00FF3FFF
KEY_MASK_HIGH_MASK = 0x3FFFFF
DROP_THRESHOLD_MASK = 0x1F
TIME_NOW_MASK = TIME_MODULUS - 1


def address(region, offset):
    return (region << 16) | offset


def slice_region(slice_number):
    return 1 + slice_number


def key_mask_address(bank, high=False):
    return SLICE_KEY_MASK + 8 * bank + (4 if high else 0)


def profile_address(profile, word):
    return SLICE_PROFILE + 16 * profile + 4 * PROFILE_WORDS.index(word)


def client_address(client, high=False):
    return SLICE_CLIENT + 8 * client + (4 if high else 0)


def tuple_address(bank, index, high=False):
    return SLICE_TUPLE + 0x400 * bank + 8 * index + (4 if high else 0)


def rate_units(word):
    return (word & 0xFF) << ((word >> 8) & 0xF)


def burst_units(word):
    return (word & 0x3FFFF) << TOKEN_SHIFT


def fold(tag):
    result = 0
    for shift in range(0, TAG_BITS, INDEX_BITS):
        result ^= (tag >> shift) & ((1 << INDEX_BITS) - 1)
    return result


def key_index_tag(key):
    tag = key >> INDEX_BITS
    index = (key & ((1 << INDEX_BITS) - 1)) ^ fold(tag)
    return index, tag


def key_from_index_tag(index, tag):
    return (tag << INDEX_BITS) | (index ^ fold(tag))


def key_format(bank):
    return KEY_FORMAT_A if bank in ACL_BANKS else KEY_FORMAT_Q


def bank_key(bank, descriptor, role, vlan):
    values = dict(descriptor)
    values["role"] = role
    values["vlan"] = vlan
    layout = key_format(bank)
    return layout.pack({name: values[name] for name in layout.names})


def pool_vlan(entry, mac_hash):
    offset = mac_hash & ((1 << entry["pool_log2"]) - 1)
    return (entry["pool_base"] + offset) % 4096


def lost_result(descriptor):
    return RESULT.pack({
        "vlan": descriptor["vlan"],
        "client": descriptor["client"],
        "ssid": descriptor["ssid"],
        "lost": 1,
        "drop": 1,
    })


# time_now against the cycle, as segments of (first cycle, value)
class TimeBase:
    def __init__(self):
        self.segments = [(0, 0)]

    def load(self, cycle, value):
        self.segments = [segment for segment in self.segments if segment[0] < cycle]
        self.segments.append((cycle, value % TIME_MODULUS))

    def now(self, cycle):
        start, value = self.segments[0]
        for segment_start, segment_value in self.segments:
            if segment_start <= cycle:
                start, value = segment_start, segment_value
        return (value + cycle - start) % TIME_MODULUS

    def half_wraps(self, after, upto):
        count = 0
        for number, (start, value) in enumerate(self.segments):
            end = self.segments[number + 1][0] if number + 1 < len(self.segments) else upto + 1
            first = max(start, after + 1)
            last = min(end - 1, upto)
            if first > last:
                continue
            low = value + first - start
            high = value + last - start
            count += high // HALF_WRAP - (low - 1) // HALF_WRAP
        return count


class Policer:
    def __init__(self):
        self.valid = False
        self.committed = 0
        self.peak = 0
        self.stamp = 0
        self.written = 0


class Slice:
    def __init__(self, number):
        self.number = number
        self.clients = [None] * CLIENTS
        self.banks = [[None] * BANK_ENTRIES for _ in range(BANKS)]
        self.key_mask_low = [None] * BANKS
        self.key_mask_high = [None] * BANKS
        self.profiles = {word: [None] * POLICER_PROFILES for word in PROFILE_WORDS}
        self.profile_index = [None] * POLICERS
        self.policers = [Policer() for _ in range(POLICERS)]
        self.staging = None
        self.lost_count = 0

    # Apply a core reset
    def core_reset(self):
        self.policers = [Policer() for _ in range(POLICERS)]
        self.staging = None
        self.lost_count = 0

    # Clear the tables
    def clear(self):
        self.clients = [0] * CLIENTS
        self.banks = [[0] * BANK_ENTRIES for _ in range(BANKS)]

    # Read known contents
    def client_entry(self, client):
        word = self.clients[client]
        if word is None:
            raise ModelError(f"slice {self.number} client {client} is read before it is written")
        return CLIENT_ENTRY.unpack(word)

    def key_mask(self, bank):
        low = self.key_mask_low[bank]
        high = self.key_mask_high[bank]
        if low is None or high is None:
            raise ModelError(f"slice {self.number} KEY_MASK[{bank}] is used before it is written")
        return low | (high << 32)

    def bank_entry(self, bank, index):
        word = self.banks[bank][index]
        if word is None:
            raise ModelError(f"slice {self.number} bank {bank} entry {index} is read before it is written")
        return TUPLE_ENTRY.unpack(word)

    def profile(self, policer):
        number = self.profile_index[policer]
        if number is None:
            raise ModelError(f"slice {self.number} policer {policer} is used before its set-up")

        words = {word: self.profiles[word][number] for word in PROFILE_WORDS}
        if None in words.values():
            raise ModelError(f"slice {self.number} profile {number} is used before it is written")
        return {
            "committed_rate": rate_units(words["cir"]),
            "committed_burst": burst_units(words["cbs"]),
            "peak_rate": rate_units(words["pir"]),
            "peak_burst": burst_units(words["pbs"]),
        }

    # Refill the buckets
    def refilled(self, policer, cycle, time):
        state = self.policers[policer]
        profile = self.profile(policer)
        committed_burst = profile["committed_burst"]
        peak_burst = profile["peak_burst"]
        if not state.valid or time.half_wraps(state.written, cycle) >= 2:
            return committed_burst, peak_burst
        distance = cycle - state.written
        if 1 <= distance <= FORWARD_DISTANCE:
            elapsed = distance
        else:
            elapsed = (time.now(cycle) - state.stamp) % TIME_MODULUS
        committed = min(state.committed + elapsed * profile["committed_rate"], committed_burst)
        peak = min(state.peak + elapsed * profile["peak_rate"], peak_burst)
        return committed, peak

    # Meter a frame, color blind
    def meter(self, policer, length, cycle, time):
        committed, peak = self.refilled(policer, cycle, time)
        cost = length << TOKEN_SHIFT
        if peak < cost:
            color = RED
        elif committed < cost:
            color = YELLOW
            peak -= cost
        else:
            color = GREEN
            peak -= cost
            committed -= cost
        self.write_policer(policer, committed, peak, cycle, time)
        return color

    def write_policer(self, policer, committed, peak, cycle, time):
        state = self.policers[policer]
        state.valid = True
        state.committed = committed
        state.peak = peak
        state.stamp = time.now(cycle)
        state.written = cycle

    def setup(self, word, cycle, time):
        policer = word & 0x7F
        profile = (word >> 8) & 0x3F
        if profile >= POLICER_PROFILES:
            profile = 0
        self.profile_index[policer] = profile
        limits = self.profile(policer)
        self.write_policer(policer, limits["committed_burst"], limits["peak_burst"], cycle, time)

    # Decide if a descriptor uses a resource
    def uses(self, operation, ssid_profile):
        kind, bank = operation
        if kind == "tuple":
            return bool(ssid_profile["tuple_enable"] >> bank & 1)
        return True

    # Process a descriptor
    def process(self, descriptor, ssid_profile, cycle, fill, threshold, time):
        entry = self.client_entry(descriptor["client"])
        client_hit = entry["valid"]
        role = entry["role"] if client_hit else 0
        if client_hit and entry["use_pool"]:
            vlan = pool_vlan(entry, descriptor["mac_hash"])
        else:
            vlan = descriptor["vlan"]

        # Look up the tuple banks
        hits = {}
        for bank in range(BANKS):
            if not ssid_profile["tuple_enable"] >> bank & 1:
                continue
            key = bank_key(bank, descriptor, role, vlan) & self.key_mask(bank)
            index, tag = key_index_tag(key)
            tuple_entry = self.bank_entry(bank, index)
            if tuple_entry["valid"] and tuple_entry["tag"] == tag:
                hits[bank] = tuple_entry

        # Merge by priority
        acl_action, acl_hit = merge(hits, ACL_BANKS, ssid_profile["default_action"])
        qos_action, qos_hit = merge(hits, QOS_BANKS, ssid_profile["default_qos"])

        # Meter the policed ones
        policed_client = client_hit and entry["policed"]
        metered = policed_client and not acl_action & 1
        color = GREEN
        if metered:
            color = self.meter(entry["policer"], descriptor["length"], cycle, time)

        fill_drop = False
        if metered and color == YELLOW:
            if threshold is None:
                raise ModelError("DROP_THRESHOLD is unknown after a core reset")
            fill_drop = fill >= threshold
        drop = bool(acl_action & 1) or (metered and color == RED) or fill_drop
        return RESULT.pack({
            "acl_action": acl_action,
            "qos_action": qos_action,
            "vlan": vlan,
            "client": descriptor["client"],
            "policer": entry["policer"] if policed_client else 0,
            "ssid": descriptor["ssid"],
            "role": role,
            "color": color if metered else 0,
            "drop": int(drop),
            "client_hit": client_hit,
            "acl_hit": int(acl_hit),
            "qos_hit": int(qos_hit),
            "policed": int(metered),
            "fill_drop": int(fill_drop),
        })

    # Read a slice register as (data, mask of its bits), None when unmapped
    def read_register(self, offset):
        if offset in (SLICE_STATUS, SLICE_CLEAR, SLICE_POLICER_SETUP):
            return 0, 0xFFFFFFFF
        if offset == SLICE_LOST_COUNT:
            return min(self.lost_count, 0xFFFF), 0xFFFF
        if SLICE_KEY_MASK <= offset < SLICE_KEY_MASK + 8 * BANKS:
            bank, high = divmod(offset - SLICE_KEY_MASK, 8)
            if high:
                return known(self.key_mask_high[bank], "KEY_MASK high"), KEY_MASK_HIGH_MASK
            return known(self.key_mask_low[bank], "KEY_MASK low"), 0xFFFFFFFF
        if SLICE_PROFILE <= offset < SLICE_PROFILE + 16 * POLICER_PROFILES:
            number, word = divmod(offset - SLICE_PROFILE, 16)
            name = PROFILE_WORDS[word // 4]
            return known(self.profiles[name][number], name.upper()), PROFILE_WORD_MASKS[name]
        if SLICE_CLIENT <= offset < SLICE_CLIENT + 8 * CLIENTS:
            client, high = divmod(offset - SLICE_CLIENT, 8)
            word = known(self.clients[client], "CLIENT")
            return (word >> 32 if high else word) & 0xFFFFFFFF, 0xFFFFFFFF
        if SLICE_TUPLE <= offset < SLICE_TUPLE + 0x400 * BANKS:
            bank, rest = divmod(offset - SLICE_TUPLE, 0x400)
            if rest < 8 * BANK_ENTRIES:
                index, high = divmod(rest, 8)
                word = known(self.banks[bank][index], "TUPLE")
                return (word >> 32 if high else word) & 0xFFFFFFFF, 0xFFFFFFFF
        return None

    # Write a slice register, False when unmapped or read-only
    def write_register(self, offset, data, cycle, time):
        if offset == SLICE_CLEAR:
            self.clear()
            return True
        if offset == SLICE_POLICER_SETUP:
            self.setup(data, cycle, time)
            return True
        if SLICE_KEY_MASK <= offset < SLICE_KEY_MASK + 8 * BANKS:
            bank, high = divmod(offset - SLICE_KEY_MASK, 8)
            if high:
                self.key_mask_high[bank] = data & KEY_MASK_HIGH_MASK
            else:
                self.key_mask_low[bank] = data
            return True
        if SLICE_PROFILE <= offset < SLICE_PROFILE + 16 * POLICER_PROFILES:
            number, word = divmod(offset - SLICE_PROFILE, 16)
            name = PROFILE_WORDS[word // 4]
            self.profiles[name][number] = data & PROFILE_WORD_MASKS[name]
            return True
        if SLICE_CLIENT <= offset < SLICE_CLIENT + 8 * CLIENTS:
            client, high = divmod(offset - SLICE_CLIENT, 8)
            if not high:
                self.staging = data
            else:
                self.clients[client] = self.staged(data)
            return True
        if SLICE_TUPLE <= offset < SLICE_TUPLE + 0x400 * BANKS:
            bank, rest = divmod(offset - SLICE_TUPLE, 0x400)
            if rest < 8 * BANK_ENTRIES:
                index, high = divmod(rest, 8)
                if not high:
                    self.staging = data
                else:
                    self.banks[bank][index] = self.staged(data)
                return True
        return False

    # Forget a register whose last write may not have taken effect
    def forget_register(self, offset):
        if SLICE_KEY_MASK <= offset < SLICE_KEY_MASK + 8 * BANKS:
            bank, high = divmod(offset - SLICE_KEY_MASK, 8)
            if high:
                self.key_mask_high[bank] = None
            else:
                self.key_mask_low[bank] = None
        elif SLICE_PROFILE <= offset < SLICE_PROFILE + 16 * POLICER_PROFILES:
            number, word = divmod(offset - SLICE_PROFILE, 16)
            self.profiles[PROFILE_WORDS[word // 4]][number] = None
        else:
            raise ModelError(f"slice {self.number} offset {offset:#x} cannot be left unknown")

    def staged(self, high_word):
        if self.staging is None:
            raise ModelError(f"slice {self.number} high word written with no low word staged")
        return self.staging | (high_word << 32)

    # Compare future behaviour from a cycle on, LOST_COUNT aside
    def equivalent(self, other, cycle, time):
        if (self.clients != other.clients or self.banks != other.banks
                or self.key_mask_low != other.key_mask_low or self.key_mask_high != other.key_mask_high
                or self.profiles != other.profiles or self.profile_index != other.profile_index
                or self.staging != other.staging):
            return False
        for policer in range(POLICERS):
            mine = self.policers[policer]
            theirs = other.policers[policer]
            if mine.valid != theirs.valid:
                return False
            if mine.valid and self.refilled(policer, cycle, time) != other.refilled(policer, cycle, time):
                return False
        return True


def merge(hits, banks, default):
    winner = None
    for bank in banks:
        entry = hits.get(bank)
        if entry is not None and (winner is None or entry["priority"] > winner["priority"]):
            winner = entry
    if winner is None:
        return default, False
    return winner["action"], True


def known(value, name):
    if value is None:
        raise ModelError(f"{name} is read before it is written")
    return value


class PolicyMapper:
    def __init__(self):
        self.slices = [Slice(number) for number in range(PIPES)]
        self.ssid_profiles = [None] * SSIDS
        self.drop_threshold = 16
        self.time = TimeBase()

    def core_reset(self, cycle):
        for slice_ in self.slices:
            slice_.core_reset()
        self.time.load(cycle, 0)

        # Keep only a threshold equal to its reset value
        # The interface does not say whether a core reset restores DROP_THRESHOLD.
        if self.drop_threshold != 16:
            self.drop_threshold = None

    def ssid_profile(self, ssid):
        word = self.ssid_profiles[ssid]
        if word is None:
            raise ModelError(f"SSID_PROFILE[{ssid}] is used before it is written")
        return SSID_PROFILE.unpack(word)

    def process(self, pipe, descriptor, cycle, fill):
        profile = self.ssid_profile(descriptor["ssid"])
        return self.slices[pipe].process(descriptor, profile, cycle, fill, self.drop_threshold, self.time)

    # Answer an access from its address and strobes
    def check_access(self, addr, write, strb=0xF):
        region = addr >> 16
        if addr & 3:
            return SLVERR
        if write and strb != 0xF:
            return SLVERR
        if not write and region == REGION_BROADCAST:
            return SLVERR
        return OKAY

    # List the slices an address reaches
    def targets(self, addr):
        region = addr >> 16
        if region == REGION_BROADCAST:
            return list(range(PIPES))
        if 1 <= region <= PIPES:
            return [region - 1]
        return []

    def write(self, addr, data, strb=0xF, cycle=0):
        response = self.check_access(addr, True, strb)
        if response != OKAY:
            return response
        region = addr >> 16
        offset = addr & 0xFFFF
        if region == REGION_TOP:
            self.write_top(offset, data, cycle)
        for number in self.targets(addr):
            self.slices[number].write_register(offset, data, cycle, self.time)
        return OKAY

    def write_top(self, offset, data, cycle):
        if offset == TOP_TIME_NOW:
            self.time.load(cycle, data & TIME_NOW_MASK)
        elif offset == TOP_DROP_THRESHOLD:
            self.drop_threshold = data & DROP_THRESHOLD_MASK
        elif TOP_SSID_PROFILE <= offset < TOP_SSID_PROFILE + 4 * SSIDS:
            self.ssid_profiles[(offset - TOP_SSID_PROFILE) // 4] = data & SSID_PROFILE_MASK

    # Read as (response, data, mask of the bits to compare)
    def read(self, addr, cycle=0):
        response = self.check_access(addr, False)
        if response != OKAY:
            return response, 0, 0xFFFFFFFF
        region = addr >> 16
        offset = addr & 0xFFFF
        if region == REGION_TOP:
            if offset == TOP_TIME_NOW:
                return OKAY, self.time.now(cycle), TIME_NOW_MASK
            if offset == TOP_DROP_THRESHOLD:
                return OKAY, self.drop_threshold, DROP_THRESHOLD_MASK
            if offset == TOP_STATUS:
                return OKAY, 0, 0xFF
            if TOP_SSID_PROFILE <= offset < TOP_SSID_PROFILE + 4 * SSIDS:
                word = known(self.ssid_profiles[(offset - TOP_SSID_PROFILE) // 4], "SSID_PROFILE")
                return OKAY, word, SSID_PROFILE_MASK
            return OKAY, 0, 0xFFFFFFFF
        targets = self.targets(addr)
        if targets:
            value = self.slices[targets[0]].read_register(offset)
            if value is not None:
                return (OKAY,) + value
        return OKAY, 0, 0xFFFFFFFF

    # Name the slot operation of an access, None for a flop access
    def operation(self, addr, write):
        if self.check_access(addr, write) != OKAY or not self.targets(addr):
            return None
        offset = addr & 0xFFFF
        if write and offset == SLICE_CLEAR:
            return ("clear", None)
        if write and offset == SLICE_POLICER_SETUP:
            return ("setup", None)
        if SLICE_CLIENT <= offset < SLICE_CLIENT + 8 * CLIENTS:
            if write and not offset & 4:
                return None
            return ("client", None)
        if SLICE_TUPLE <= offset < SLICE_TUPLE + 0x400 * BANKS:
            bank, rest = divmod(offset - SLICE_TUPLE, 0x400)
            if rest >= 8 * BANK_ENTRIES or (write and not offset & 4):
                return None
            return ("tuple", bank)
        return None
