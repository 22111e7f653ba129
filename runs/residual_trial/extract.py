# ============================================================================
# extract.py
# Model signals of a case for the residual trial
# ============================================================================
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gen_cases  # noqa: E402
from gen_cases import PccDemapModel, build_signals, config_words, inject_reflection, run_model  # noqa: E402
import pcc_demap_model  # noqa: E402

OUT = os.getcwd()


def extract(name):
    settings = gen_cases.SETTINGS[name]
    signals = build_signals(settings)
    injected = None
    if "reflection_db" in settings:
        injected = inject_reflection(settings, signals)
    model = PccDemapModel(signals["replica"], canceller_on=True)
    for word in gen_cases.config_words(settings):
        model.ring_write(word)

    canceller = model.canceller
    slots = settings["symbols"]
    valid = np.zeros(slots, bool)
    pointer = np.zeros(slots, np.int64)
    echo = np.zeros((slots, 2), complex)
    err = np.zeros((slots, 2), complex)
    rho = np.zeros(slots, np.int64)
    original_end = canceller.end_symbol

    def end_symbol(slot):
        if canceller.symbol_valid and len(canceller.symbol_samples) == 2:
            valid[slot] = True
            pointer[slot] = canceller.pointer(slot)
            for phase, (y, e) in enumerate(canceller.symbol_samples):
                echo[slot, phase] = complex(*y)
                err[slot, phase] = complex(*e)
        result = original_end(slot)
        rho[slot] = canceller.residual.rho
        return result

    canceller.end_symbol = end_symbol
    run_model(model, settings, signals["rx_words"])

    replica = np.array([complex(*s) for s in signals["replica"]])
    echoes = np.array([complex(*e) for e in signals["echoes"]])
    extra = {}
    if injected is not None:
        extra["injected"] = np.array([complex(*e) for e in injected])
        first, last = settings["window"]
        samples = slice(2 * first, 2 * last)
        extra["rho_known"] = round(65536 * np.sum(np.abs(extra["injected"][samples]) ** 2)
                                   / np.sum(np.abs(echoes[samples]) ** 2))
    np.savez(os.path.join(OUT, f"{name}.npz"), valid=valid, pointer=pointer, echo=echo, err=err, rho=rho,
             replica=replica, echoes=echoes, steps=np.array(canceller.steps), **extra)
    print(name, "valid from", int(np.argmax(valid)), "steps", canceller.steps, "final rho", canceller.residual.rho,
          "known", extra.get("rho_known"))


for case_name in sys.argv[1:]:
    extract(case_name)
