"""The machine step as one ordered list of operations."""

# Parameter words (lo, hi) per machine
PARAM_WORDS = [
    ("two_kappa", "minus_two_rho"),
    ("gamma_speed", "a_kq"),
    ("a_fd", "a_kd"),
    ("x_mq", "x_md"),
    ("f_qq", "f_qs"),
    ("f_qi", "e_kq"),
    ("f_ff", "f_fk"),
    ("f_fs", "f_fi"),
    ("f_fc", "e_fd"),
    ("f_kf", "f_kk"),
    ("f_ks", "f_ki"),
    ("f_kc", "e_kd"),
    ("speed_gain", "angle_step"),
    ("angle_speed", "x0_third"),
    ("xq_base", "xd_base"),
    ("kx_q", "kx_d"),
]

# State words (lo, hi) per machine
STATE_WORDS = [
    ("g_aa", "g_ab"),
    ("g_ac", "g_bb"),
    ("g_bc", "g_cc"),
    ("h_a", "h_b"),
    ("h_c", "torque_net"),
    ("theta", "theta_rem"),
    ("speed", "speed_rem"),
    ("psi_kq", "psi_kq_rem"),
    ("psi_fd", "psi_fd_rem"),
    ("psi_kd", "psi_kd_rem"),
    ("i_q", "i_d"),
    ("psi_mq", "psi_md"),
    ("hist_a", "hist_b"),
    ("hist_c", "theta_step"),
    ("spare_0", "spare_1"),
    ("spare_2", "spare_3"),
]

# Register-file words that carry the refactor results into the next slot
CARRIED = ["y_aa", "y_ab", "y_ac", "y_bb", "y_bc", "y_cc", "cos_theta", "sin_theta",
           "pre_kq", "pre_fd", "pre_kd", "couple_q", "couple_d", "pre_drive_q", "pre_drive_d"]

NET_BEATS = [("g_aa_next", "g_bb_next", "g_cc_next"),
             ("g_ab_next", "g_ac_next", "g_bc_next"),
             ("h_a_next", "h_b_next", "h_c_next")]
SHAFT_BEAT = ("torque", "speed_next", "theta")


class Op:
    def __init__(self, kind, chain, **fields):
        self.kind = kind
        self.chain = chain
        self.__dict__.update(fields)

    def inputs(self):
        if self.kind == "acc":
            names = [self.preload]
            for a, b, _ in self.terms:
                names += [a, b]
            return names
        if self.kind == "st_wr":
            return [self.lo, self.hi]
        if self.kind == "ang":
            return [self.x]
        if self.kind == "sat":
            return [self.psi_d, self.psi_q]
        if self.kind == "rcp":
            return [self.d]
        if self.kind in ("out", "carry"):
            return [self.value]
        return []

    def outputs(self):
        if self.kind == "acc":
            return [self.dest, self.dest + ".rem"]
        if self.kind in ("st_rd", "pm_rd"):
            return [self.lo, self.hi]
        if self.kind == "ang":
            return [self.prefix + suffix for suffix in ANGLE_SUFFIXES]
        if self.kind == "sat":
            return [self.prefix + suffix for suffix in SAT_SUFFIXES]
        if self.kind == "rcp":
            return [self.dest]
        return []

    def __repr__(self):
        return f"<{self.chain} {self.kind} {self.__dict__}>"


ANGLE_SUFFIXES = [".sin_val", ".sin_slope", ".cos_val", ".cos_slope", ".frac", ".wrap"]
SAT_SUFFIXES = [".d_slope", ".d_offset", ".q_slope", ".q_offset"]


class Chain:
    def __init__(self, name, prefix, ops):
        self.name = name
        self.prefix = prefix
        self.ops = ops

    def _name(self, value):
        if value in CONSTANT_NAMES or value in INPUT_NAMES or value.startswith("carry."):
            return value
        return self.prefix + value

    def _term(self, spec):
        neg = spec.startswith("-")
        a, b = spec.lstrip("-").split("*")
        return (self._name(a.strip()), self._name(b.strip()), neg)

    def acc(self, dest, preload, *terms):
        self.ops.append(Op("acc", self.name, dest=self._name(dest), preload=self._name(preload),
                           terms=[self._term(spec) for spec in terms]))

    def st_rd(self, word):
        lo, hi = STATE_WORDS[word]
        self.ops.append(Op("st_rd", self.name, word=word, lo=self._name(lo), hi=self._name(hi)))

    def pm_rd(self, word):
        lo, hi = PARAM_WORDS[word]
        self.ops.append(Op("pm_rd", self.name, word=word, lo=self._name(lo), hi=self._name(hi)))

    def st_wr(self, word, lo, hi):
        self.ops.append(Op("st_wr", self.name, word=word, lo=self._name(lo), hi=self._name(hi)))

    def ang(self, prefix, x):
        self.ops.append(Op("ang", self.name, prefix=self._name(prefix), x=self._name(x)))

    def sat(self, prefix, psi_d, psi_q):
        self.ops.append(Op("sat", self.name, prefix=self._name(prefix),
                           psi_d=self._name(psi_d), psi_q=self._name(psi_q)))

    def rcp(self, dest, d):
        self.ops.append(Op("rcp", self.name, dest=self._name(dest), d=self._name(d)))

    def out(self, slot, value):
        self.ops.append(Op("out", self.name, slot=slot, value=self._name(value)))

    def push(self, stream):
        self.ops.append(Op("push", self.name, stream=stream))


CONSTANT_NAMES = {"ZERO", "ONE", "TWO", "HALF", "THIRD", "TWO_THIRDS", "SQRT3_2", "INV_SQRT3", "REM_SCALE"}
INPUT_NAMES = {"VA", "VB", "VC", "TLOAD"}


def electrical_chain(ops):
    e = Chain("E", "", ops)

    # parameters and state of machine m
    for word in (0, 1, 2, 3, 5, 7, 10, 12, 13):
        e.pm_rd(word)
    for word in (0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 11, 12, 13):
        e.st_rd(word)

    # conductance for the next step
    e.acc("kappa", "ZERO", "two_kappa*HALF")
    for entry in ("aa", "bb", "cc", "ab", "ac", "bc"):
        e.acc(f"g_{entry}_next", "ZERO", f"kappa*carry.y_{entry}")
    for slot, value in enumerate(NET_BEATS[0]):
        e.out(slot, value)
    e.push("net")
    for slot, value in enumerate(NET_BEATS[1]):
        e.out(slot, value)
    e.push("net")

    # phase currents of this step
    e.acc("i_a", "ZERO", "g_aa*VA", "g_ab*VB", "g_ac*VC", "h_a*ONE")
    e.acc("i_b", "ZERO", "g_ab*VA", "g_bb*VB", "g_bc*VC", "h_b*ONE")
    e.acc("i_c", "ZERO", "g_ac*VA", "g_bc*VB", "g_cc*VC", "h_c*ONE")

    # Park rows at the angle of this step
    e.acc("park_qa", "ZERO", "carry.cos_theta*TWO_THIRDS")
    e.acc("park_qb", "ZERO", "-carry.cos_theta*THIRD", "carry.sin_theta*INV_SQRT3")
    e.acc("park_qc", "ZERO", "-carry.cos_theta*THIRD", "-carry.sin_theta*INV_SQRT3")
    e.acc("park_da", "ZERO", "carry.sin_theta*TWO_THIRDS")
    e.acc("park_db", "ZERO", "-carry.sin_theta*THIRD", "-carry.cos_theta*INV_SQRT3")
    e.acc("park_dc", "ZERO", "-carry.sin_theta*THIRD", "carry.cos_theta*INV_SQRT3")
    e.acc("iq_now", "ZERO", "park_qa*i_a", "park_qb*i_b", "park_qc*i_c")
    e.acc("id_now", "ZERO", "park_da*i_a", "park_db*i_b", "park_dc*i_c")

    # saturation deficit from the magnetizing fluxes of the last step
    e.sat("sat", "psi_md", "psi_mq")
    e.acc("deficit_q", "psi_mq", "-sat.q_slope*psi_mq", "-sat.q_offset*ONE")
    e.acc("deficit_d", "psi_md", "-sat.d_slope*psi_md", "-sat.d_offset*ONE")

    # rotor flux increments, scaled by 2^13
    e.acc("step_kq", "carry.pre_kq", "f_qi*iq_now")
    e.acc("step_fd", "carry.pre_fd", "f_fi*id_now")
    e.acc("step_kd", "carry.pre_kd", "f_ki*id_now")

    # rotor fluxes, remainder carried to the next step
    e.acc("psi_kq_next", "psi_kq", "psi_kq_rem*REM_SCALE", "step_kq*REM_SCALE")
    e.acc("psi_fd_next", "psi_fd", "psi_fd_rem*REM_SCALE", "step_fd*REM_SCALE")
    e.acc("psi_kd_next", "psi_kd", "psi_kd_rem*REM_SCALE", "step_kd*REM_SCALE")

    # history voltage in the rotor frame, 1.5 times the qd value
    e.acc("drive_q", "carry.pre_drive_q", "-carry.couple_q*iq_now")
    e.acc("drive_d", "carry.pre_drive_d", "-carry.couple_d*id_now")

    # stator history and the history currents of the next step
    e.acc("pre_hist_a", "hist_a", "two_kappa*VA", "minus_two_rho*i_a")
    e.acc("pre_hist_b", "hist_b", "two_kappa*VB", "minus_two_rho*i_b")
    e.acc("pre_hist_c", "hist_c", "two_kappa*VC", "minus_two_rho*i_c")
    e.acc("hist_a_next", "pre_hist_a", "park_qa*drive_q", "park_da*drive_d")
    e.acc("hist_b_next", "pre_hist_b", "park_qb*drive_q", "park_db*drive_d")
    e.acc("hist_c_next", "pre_hist_c", "park_qc*drive_q", "park_dc*drive_d")
    e.acc("h_a_next", "ZERO", "carry.y_aa*hist_a_next", "carry.y_ab*hist_b_next", "carry.y_ac*hist_c_next")
    e.acc("h_b_next", "ZERO", "carry.y_ab*hist_a_next", "carry.y_bb*hist_b_next", "carry.y_bc*hist_c_next")
    e.acc("h_c_next", "ZERO", "carry.y_ac*hist_a_next", "carry.y_bc*hist_b_next", "carry.y_cc*hist_c_next")
    for slot, value in enumerate(NET_BEATS[2]):
        e.out(slot, value)
    e.push("net")

    # magnetizing fluxes and torque
    e.acc("psi_mq_next", "ZERO", "x_mq*iq_now", "a_kq*psi_kq_next")
    e.acc("psi_md_next", "ZERO", "x_md*id_now", "a_fd*psi_fd_next", "a_kd*psi_kd_next")
    e.acc("torque", "ZERO", "-deficit_d*iq_now", "deficit_q*id_now", "psi_md_next*iq_now", "-psi_mq_next*id_now")
    e.acc("torque_net_next", "torque", "-TLOAD*ONE")

    # speed (scaled by 16) and angle (turns)
    e.acc("speed_step", "ZERO", "speed_gain*torque_net", "speed_gain*torque_net_next")
    e.acc("speed_next", "speed", "speed_rem*REM_SCALE", "speed_step*REM_SCALE")
    e.acc("theta_step_next", "angle_step", "angle_speed*speed", "angle_speed*speed_next")
    e.acc("theta_sum", "theta", "theta_rem*REM_SCALE", "theta_step_next*REM_SCALE")
    e.ang("wrap", "theta_sum")

    # shaft beat
    for slot, value in enumerate(SHAFT_BEAT):
        e.out(3 + slot, value)
    e.push("shaft")

    # state of the next step
    e.st_wr(0, "g_aa_next", "g_ab_next")
    e.st_wr(1, "g_ac_next", "g_bb_next")
    e.st_wr(2, "g_bc_next", "g_cc_next")
    e.st_wr(3, "h_a_next", "h_b_next")
    e.st_wr(4, "h_c_next", "torque_net_next")
    e.st_wr(5, "wrap.wrap", "theta_sum.rem")
    e.st_wr(6, "speed_next", "speed_next.rem")
    e.st_wr(7, "psi_kq_next", "psi_kq_next.rem")
    e.st_wr(8, "psi_fd_next", "psi_fd_next.rem")
    e.st_wr(9, "psi_kd_next", "psi_kd_next.rem")
    e.st_wr(10, "iq_now", "id_now")
    e.st_wr(11, "psi_mq_next", "psi_md_next")
    e.st_wr(12, "hist_a_next", "hist_b_next")
    e.st_wr(13, "hist_c_next", "theta_step_next")


def refactor_chain(ops):
    # The refactor chain only reads state and parameters, so the prologue after a stop can run it again
    # for machine 0 and get the same carried words.
    r = Chain("R", "r.", ops)

    # state and parameters of machine m + 1
    for word in (5, 6, 7, 8, 9, 10, 11, 13):
        r.st_rd(word)
    for word in (0, 1, 2, 4, 5, 6, 7, 8, 9, 10, 11, 13, 14, 15):
        r.pm_rd(word)

    r.sat("sat", "psi_md", "psi_mq")

    # Park angle of its next step
    r.ang("park", "theta")
    r.acc("cos_theta", "park.cos_val", "park.cos_slope*park.frac")
    r.acc("sin_theta", "park.sin_val", "park.sin_slope*park.frac")

    # rotor terms of the next electrical chain, known before its currents
    r.acc("deficit_q", "psi_mq", "-sat.q_slope*psi_mq", "-sat.q_offset*ONE")
    r.acc("deficit_d", "psi_md", "-sat.d_slope*psi_md", "-sat.d_offset*ONE")
    r.acc("pre_kq", "ZERO", "f_qq*psi_kq", "f_qs*deficit_q", "f_qi*i_q")
    r.acc("pre_fd", "f_fc", "f_ff*psi_fd", "f_fk*psi_kd", "f_fs*deficit_d", "f_fi*i_d")
    r.acc("pre_kd", "f_kc", "f_kf*psi_fd", "f_kk*psi_kd", "f_ks*deficit_d", "f_ki*i_d")
    r.acc("gamma", "ZERO", "-two_kappa*ONE", "-two_kappa*HALF", "gamma_speed*speed")
    r.acc("sub_q", "ZERO", "a_kq*psi_kq")
    r.acc("sub_d", "ZERO", "a_fd*psi_fd", "a_kd*psi_kd")
    r.acc("couple_q", "ZERO", "e_kq*f_qi")
    r.acc("couple_d", "ZERO", "e_fd*f_fi", "e_kd*f_ki")
    r.acc("pre_drive_q", "ZERO", "gamma*sub_d", "-e_kq*pre_kq")
    r.acc("pre_drive_d", "ZERO", "-gamma*sub_q", "-e_fd*pre_fd", "-e_kd*pre_kd")

    # twice the angle predicted one step further
    r.acc("double_angle", "ZERO", "theta*TWO", "theta_step*REM_SCALE", "theta_step*REM_SCALE")
    r.ang("rot", "double_angle")
    r.acc("cos_2", "rot.cos_val", "rot.cos_slope*rot.frac")
    r.acc("sin_2", "rot.sin_val", "rot.sin_slope*rot.frac")
    r.acc("cos_2_lead", "ZERO", "-cos_2*HALF", "-sin_2*SQRT3_2")
    r.acc("cos_2_lag", "ZERO", "-cos_2*HALF", "sin_2*SQRT3_2")

    # saturated subtransient reactances
    r.acc("x_q", "xq_base", "kx_q*sat.q_slope")
    r.acc("x_d", "xd_base", "kx_d*sat.d_slope")
    r.acc("x_sum", "ZERO", "x_q*THIRD", "x_d*THIRD")
    r.acc("x_diff", "ZERO", "x_q*THIRD", "-x_d*THIRD")
    r.acc("l_self", "x0_third", "x_sum*ONE", "-minus_two_rho*HALF")
    r.acc("l_mutual", "x0_third", "-x_sum*HALF")

    # phase inductance matrix plus rho
    r.acc("a_aa", "l_self", "x_diff*cos_2")
    r.acc("a_ab", "l_mutual", "x_diff*cos_2_lag")
    r.acc("a_ac", "l_mutual", "x_diff*cos_2_lead")
    r.acc("a_bb", "l_self", "x_diff*cos_2_lead")
    r.acc("a_bc", "l_mutual", "x_diff*cos_2")
    r.acc("a_cc", "l_self", "x_diff*cos_2_lag")

    # LDL^T, first pivot
    r.rcp("seed_1", "a_aa")
    r.acc("newton_1", "TWO", "-a_aa*seed_1")
    r.acc("t_21", "ZERO", "a_ab*seed_1")
    r.acc("t_31", "ZERO", "a_ac*seed_1")
    r.acc("r_1", "ZERO", "seed_1*newton_1")
    r.acc("l_21", "ZERO", "t_21*newton_1")
    r.acc("l_31", "ZERO", "t_31*newton_1")

    # second pivot
    r.acc("d_2", "a_bb", "-l_21*a_ab")
    r.acc("a_32", "a_bc", "-l_31*a_ab")
    r.rcp("seed_2", "d_2")
    r.acc("newton_2", "TWO", "-d_2*seed_2")
    r.acc("t_32", "ZERO", "a_32*seed_2")
    r.acc("r_2", "ZERO", "seed_2*newton_2")
    r.acc("l_32", "ZERO", "t_32*newton_2")

    # third pivot
    r.acc("d_3", "a_cc", "-l_31*a_ac", "-l_32*a_32")
    r.acc("m_31", "ZERO", "l_21*l_32", "-l_31*ONE")
    r.rcp("seed_3", "d_3")
    r.acc("newton_3", "TWO", "-d_3*seed_3")

    # inverse, L^-T D^-1 L^-1
    r.acc("y_cc", "ZERO", "seed_3*newton_3")
    r.acc("t_bc", "ZERO", "seed_3*l_32")
    r.acc("y_bc", "ZERO", "-t_bc*newton_3")
    r.acc("t_ac", "ZERO", "seed_3*m_31")
    r.acc("y_ac", "ZERO", "t_ac*newton_3")
    r.acc("l_32_sq", "ZERO", "l_32*l_32")
    r.acc("t_bb", "ZERO", "l_32_sq*seed_3")
    r.acc("y_bb", "r_2", "t_bb*newton_3")
    r.acc("l_21_r_2", "ZERO", "l_21*r_2")
    r.acc("m_31_l_32", "ZERO", "m_31*l_32")
    r.acc("t_ab", "ZERO", "m_31_l_32*seed_3")
    r.acc("y_ab", "ZERO", "-l_21*r_2", "-t_ab*newton_3")
    r.acc("m_31_sq", "ZERO", "m_31*m_31")
    r.acc("t_aa", "ZERO", "m_31_sq*seed_3")
    r.acc("y_aa", "r_1", "l_21*l_21_r_2", "t_aa*newton_3")


def carried_sources():
    """Refactor value that becomes each carried word."""
    return {name: "r." + name for name in CARRIED}


def build():
    electrical = []
    refactor = []
    electrical_chain(electrical)
    refactor_chain(refactor)
    return electrical, refactor


ELECTRICAL, REFACTOR = build()
