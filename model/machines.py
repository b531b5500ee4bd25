"""Host side: machine data to parameter words, tables and an initial state."""

import math
from dataclasses import dataclass, replace

import numpy as np

import oplist
from vbr_format import quantize, real, WORD_MAX
from vbr_model import join64, MEMORY_BASE

STEP = 1e-6
SPEED_SCALE = 16.0
INCREMENT_SCALE = 2.0 ** 13


@dataclass
class Machine:
    """Per-unit data of one synchronous machine (reactances at base frequency)."""
    x_ls: float = 0.15
    x_mq: float = 1.60
    x_md: float = 1.70
    x_lkq: float = 0.12
    x_lfd: float = 0.20
    x_lkd: float = 0.15
    x_0: float = 0.10
    r_s: float = 0.003
    r_kq: float = 0.020
    r_fd: float = 0.0010
    r_kd: float = 0.015
    inertia: float = 3.0
    base_hz: float = 60.0
    knee: float = 1.25
    saturation: float = 0.6
    field_gain: float = 1.0


def subtransient(m):
    x_mq2 = 1.0 / (1.0 / m.x_mq + 1.0 / m.x_lkq)
    x_md2 = 1.0 / (1.0 / m.x_md + 1.0 / m.x_lfd + 1.0 / m.x_lkd)
    return x_mq2, x_md2


def rotor_matrices(m, field_voltage):
    """Continuous rotor equations dx/dt = F x + E [i_q, i_d] + b + S [dpsi_q, dpsi_d], x = [kq, fd, kd]."""
    wb = 2.0 * math.pi * m.base_hz
    x_mq2, x_md2 = subtransient(m)
    a_kq = x_mq2 / m.x_lkq
    a_fd = x_md2 / m.x_lfd
    a_kd = x_md2 / m.x_lkd
    kq = wb * m.r_kq / m.x_lkq
    fd = wb * m.r_fd / m.x_lfd
    kd = wb * m.r_kd / m.x_lkd
    f = np.array([[kq * (a_kq - 1.0), 0.0, 0.0],
                  [0.0, fd * (a_fd - 1.0), fd * a_kd],
                  [0.0, kd * a_fd, kd * (a_kd - 1.0)]])
    e = np.array([[kq * x_mq2, 0.0], [0.0, fd * x_md2], [0.0, kd * x_md2]])
    b = np.array([0.0, wb * m.r_fd / m.x_md * field_voltage, 0.0])
    s = np.array([[-kq, 0.0], [0.0, -fd], [0.0, -kd]])
    return f, e, b, s


def saturation_kx(m):
    x_mq2, x_md2 = subtransient(m)
    return x_mq2 ** 2 / m.x_mq, x_md2 ** 2 / m.x_md


def parameters(m, field_voltage):
    """Real values of the parameter words."""
    wb = 2.0 * math.pi * m.base_hz
    kappa = wb * STEP / 2.0
    x_mq2, x_md2 = subtransient(m)
    f, e, b, s = rotor_matrices(m, field_voltage)
    inverse = np.linalg.inv(np.eye(3) - f * STEP / 2.0)
    flux = INCREMENT_SCALE * inverse @ f * STEP
    current = INCREMENT_SCALE * inverse @ e * STEP / 2.0
    constant = INCREMENT_SCALE * inverse @ b * STEP
    deficit = INCREMENT_SCALE * inverse @ s * STEP
    kx_q, kx_d = saturation_kx(m)
    angle_step = m.base_hz * STEP * INCREMENT_SCALE
    p = {
        "two_kappa": 2.0 * kappa,
        "minus_two_rho": -2.0 * kappa * m.r_s,
        "gamma_speed": -3.0 * kappa / SPEED_SCALE,
        "a_kq": x_mq2 / m.x_lkq,
        "a_fd": x_md2 / m.x_lfd,
        "a_kd": x_md2 / m.x_lkd,
        "x_mq": x_mq2,
        "x_md": x_md2,
        "f_qq": flux[0, 0], "f_qs": deficit[0, 0], "f_qi": current[0, 0],
        "f_ff": flux[1, 1], "f_fk": flux[1, 2], "f_fs": deficit[1, 1], "f_fi": current[1, 1],
        "f_fc": constant[1],
        "f_kf": flux[2, 1], "f_kk": flux[2, 2], "f_ks": deficit[2, 1], "f_ki": current[2, 1],
        "f_kc": constant[2],
        "e_kq": 1.5 * (x_mq2 / m.x_lkq) / INCREMENT_SCALE,
        "e_fd": 1.5 * (x_md2 / m.x_lfd) / INCREMENT_SCALE,
        "e_kd": 1.5 * (x_md2 / m.x_lkd) / INCREMENT_SCALE,
        "speed_gain": SPEED_SCALE * INCREMENT_SCALE * STEP / (4.0 * m.inertia),
        "angle_step": angle_step,
        "angle_speed": angle_step / (2.0 * SPEED_SCALE),
        "x0_third": m.x_0 / 3.0,
        "xq_base": m.x_ls + x_mq2 - kx_q,
        "xd_base": m.x_ls + x_md2 - kx_d,
        "kx_q": kx_q,
        "kx_d": kx_d,
    }
    return p


def saturated_flux(m, psi):
    """Open-circuit curve: magnetizing flux after saturation, for psi >= 0."""
    excess = max(0.0, psi - m.knee)
    return psi - m.saturation * excess * excess / (1.0 + excess)


def saturation_words(m):
    words = []
    for segment in range(32):
        start = segment / 8.0
        slope = (saturated_flux(m, start + 0.125) - saturated_flux(m, start)) * 8.0
        offset = saturated_flux(m, start) - slope * start
        words.append(join64(quantize(slope), quantize(offset)))
    return words


def sine_words():
    values = [quantize(math.sin(2.0 * math.pi * k / 256.0)) for k in range(257)]
    return [join64(values[k], values[k + 1] - values[k]) for k in range(256)]


def park_inverse(theta):
    """Rows of K^-1 at theta (turns): f_abc = K^-1 [f_q, f_d, f_0]."""
    angles = [2.0 * math.pi * theta, 2.0 * math.pi * theta - 2.0 * math.pi / 3.0,
              2.0 * math.pi * theta + 2.0 * math.pi / 3.0]
    return np.array([[math.cos(a), math.sin(a), 1.0] for a in angles])


def phase_inductance(m, theta, rho):
    x_mq2, x_md2 = subtransient(m)
    kinv = park_inverse(theta)
    return kinv @ np.diag([m.x_ls + x_mq2, m.x_ls + x_md2, m.x_0]) @ np.linalg.inv(kinv) + rho * np.eye(3)


@dataclass
class Operating:
    voltage: float = 1.0
    power: float = 0.8
    power_factor: float = 0.9
    phase: float = 0.0


def steady_state(m, op, step0=0):
    """Generator operating point on a stiff bus; returns (field voltage, state dict, load torque, rotor angle).

    Motor convention throughout: the stator current flows into the machine.
    """
    wb = 2.0 * math.pi * m.base_hz
    kappa = wb * STEP / 2.0
    x_q = m.x_ls + m.x_mq
    x_d = m.x_ls + m.x_md
    current = op.power / (op.voltage * op.power_factor)
    phi = -math.acos(op.power_factor) if op.power >= 0 else math.acos(op.power_factor)
    i_gen = current * complex(math.cos(phi), math.sin(phi))
    e_q = op.voltage + complex(m.r_s, x_q) * i_gen
    delta = math.atan2(e_q.imag, e_q.real)
    rotate = complex(math.cos(-delta), math.sin(-delta))
    v_qd = op.voltage * rotate
    i_qd = -i_gen * rotate
    v_q, v_d = v_qd.real, -v_qd.imag
    i_q, i_d = i_qd.real, -i_qd.imag
    field = v_q - m.r_s * i_q - x_d * i_d
    psi_q = x_q * i_q
    psi_d = x_d * i_d + field
    psi_mq = m.x_mq * i_q
    psi_md = m.x_md * i_d + field
    psi_kq = psi_mq
    psi_kd = psi_md
    psi_fd = psi_md + m.x_lfd / m.x_md * field
    torque = psi_d * i_q - psi_q * i_d

    theta0 = op.phase + delta / (2.0 * math.pi)
    theta = theta0 + m.base_hz * STEP * step0
    theta -= math.floor(theta)
    t = step0 * STEP
    v_abc = np.array([op.voltage * math.cos(2.0 * math.pi * (m.base_hz * t + op.phase) + shift)
                      for shift in (0.0, -2.0 * math.pi / 3.0, 2.0 * math.pi / 3.0)])
    i_abc = park_inverse(theta) @ np.array([i_q, i_d, 0.0])
    a = phase_inductance(m, theta, kappa * m.r_s)
    hist = a @ i_abc - kappa * v_abc
    g = kappa * np.linalg.inv(a)
    h = i_abc - g @ v_abc

    state = {
        "g_aa": g[0, 0], "g_ab": g[0, 1], "g_ac": g[0, 2], "g_bb": g[1, 1], "g_bc": g[1, 2], "g_cc": g[2, 2],
        "h_a": h[0], "h_b": h[1], "h_c": h[2],
        "torque_net": 0.0,
        "theta": theta, "theta_rem": 0.0,
        "speed": 0.0, "speed_rem": 0.0,
        "psi_kq": psi_kq, "psi_kq_rem": 0.0,
        "psi_fd": psi_fd, "psi_fd_rem": 0.0,
        "psi_kd": psi_kd, "psi_kd_rem": 0.0,
        "i_q": i_q, "i_d": i_d,
        "psi_mq": psi_mq, "psi_md": psi_md,
        "hist_a": hist[0], "hist_b": hist[1], "hist_c": hist[2],
        "theta_step": m.base_hz * STEP * INCREMENT_SCALE,
    }
    return field, state, torque, theta0


def stator_voltage(op, base_hz, step, sag=1.0, phase_jump=0.0):
    t = step * STEP
    return [sag * op.voltage * math.cos(2.0 * math.pi * (base_hz * t + op.phase) + phase_jump + shift)
            for shift in (0.0, -2.0 * math.pi / 3.0, 2.0 * math.pi / 3.0)]


def word_pairs(names, values):
    """Quantized 64-bit words from (lo, hi) name pairs; remainders stay raw integers."""
    words = []
    for lo, hi in names:
        words.append(join64(_raw(lo, values), _raw(hi, values)))
    return words


def _raw(name, values):
    value = values.get(name, 0.0)
    if name.endswith("_rem"):
        return int(value)
    return quantize(value)


def memory_writes(memory, base_word, words):
    """Register-port writes for 64-bit words: low half to staging, then the high half."""
    base = MEMORY_BASE[memory]
    writes = []
    for index, word in enumerate(words):
        address = base + 2 * (base_word + index)
        writes.append((address, word & 0xFFFF_FFFF))
        writes.append((address + 1, (word >> 32) & 0xFFFF_FFFF))
    return writes


def machine_writes(number, machine, field_voltage, state):
    params = parameters(machine, field_voltage * machine.field_gain)
    writes = memory_writes("PARAM", number * 16, word_pairs(oplist.PARAM_WORDS, params))
    writes += memory_writes("STATE", number * 16, word_pairs(oplist.STATE_WORDS, state))
    writes += memory_writes("SATD", number * 32, saturation_words(machine))
    writes += memory_writes("SATQ", number * 32, saturation_words(machine))
    return writes


def table_writes():
    words = sine_words()
    return memory_writes("SINA", 0, words) + memory_writes("SINB", 0, words)
