import argparse
import functools
import multiprocessing
import pathlib
import shutil
import sys
import time
import traceback
from concurrent.futures import ProcessPoolExecutor

import board as boards
import cases
import flash_cases
from host import Host, OracleBackend, SimBackend, SimError


def plusargs_for(name):
    spec = cases.ALL_RUNS[name]
    args = ["+pll_lock_phase=%d" % spec["lock_phase"],
            "+pll_relock_phase=%d" % spec.get("relock_phase", spec["lock_phase"])]
    if "lock_phase2" in spec:
        args += ["+pll2_lock_phase=%d" % spec["lock_phase2"]]
    args += ["+%s=%g" % (key, value) for key, value in cases.DRIFT.items()]
    return args + spec.get("plusargs", [])


def board_for(folder, spec):
    """Draw the run's board and write its files, or none for a run without one."""
    if "board" not in spec:
        return None, []
    drawn = boards.draw(cases.VARIANT, **spec["board"])
    path = boards.write(drawn, folder)
    return drawn, ["+board=%s" % path.resolve()]


def run_one(root, name, backend="sim", binary=None, wall_limit=900.0):
    folder = pathlib.Path(root) / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    spec = cases.ALL_RUNS[name]
    started = time.monotonic()
    drawn, board_args = board_for(folder, spec)
    if "setup" in spec:
        board_args = board_args + spec["setup"](folder)
    try:
        if backend == "sim":
            if spec.get("binary") == "twin":
                binary = str(binary).replace("/obj/", "/obj_twin/")
            link = SimBackend(binary, folder, plusargs_for(name) + board_args,
                              wall_limit=spec.get("wall_limit", wall_limit))
        else:
            link = spec.get("oracle", OracleBackend)(folder, plusargs_for(name) + board_args)
    except (SimError, OSError) as exc:
        h = Host(None, name)
        h.record(kind="error", check="run", message="simulator did not start: %s" % exc)
        h.save(folder / "transcript.json")
        return name, time.monotonic() - started
    h = Host(link, name)
    h.folder = folder.resolve()
    h.board = drawn
    h.unit_id = spec.get("unit_id")
    try:
        if not spec.get("plain"):
            cases.bring_up(h)
        spec["case"](h)
        if not spec.get("plain"):
            cases.final_status(h)
        flash_cases.protocol(h)
        settings = dict(cases.DRIFT, ref_stopped=spec["case"] is cases.case_refloss or bool(spec.get("ref_stopped")))
        cases.record_clocks(h, settings)
        h.record(kind="end", check="run")
    except (SimError, OSError) as exc:
        h.record(kind="error", check="run", message="simulation: %s" % exc)
    except Exception:
        h.record(kind="error", check="run", message="case crashed: %s" % traceback.format_exc(limit=3))
    finally:
        try:
            code = link.close()
            if code:
                h.record(kind="error", check="run", message="simulator exit code %s" % code)
        except Exception as exc:
            h.record(kind="error", check="run", message="closing: %r" % exc)
        h.save(folder / "transcript.json")
    return name, time.monotonic() - started


def run_all(root, names, backend="sim", binary=None, jobs=2, wall_limit=900.0):
    pathlib.Path(root).mkdir(parents=True, exist_ok=True)
    work = functools.partial(run_one, root, backend=backend, binary=binary, wall_limit=wall_limit)
    if backend != "sim" or jobs <= 1:
        return [work(name) for name in names]

    # Forked workers inherit the variant and the board runs set up in this process,
    # which a fresh interpreter would not have.
    context = multiprocessing.get_context("fork")
    results = []
    with ProcessPoolExecutor(max_workers=jobs, mp_context=context) as pool:
        futures = [(name, pool.submit(work, name)) for name in names]
        for name, future in futures:
            try:
                results.append(future.result())
            except Exception as exc:
                # A run without a transcript fails in the check, so this only names the cause.
                print("run %s did not finish: %r" % (name, exc), flush=True)
                results.append((name, float("nan")))
    return results


def main():
    parser = argparse.ArgumentParser(description="Run testbench cases against the simulator or the oracle.")
    parser.add_argument("--root", default="build/tb/runs")
    parser.add_argument("--binary", default="build/tb/obj/Vtb_top")
    parser.add_argument("--backend", choices=["sim", "oracle"], default="sim")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--variant", choices=("A", "B"), default="A")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    cases.configure(args.variant)
    for name, seconds in run_all(args.root, args.runs or list(cases.RUNS), args.backend, args.binary, args.jobs):
        print("ran %-8s in %6.1f s" % (name, seconds))


if __name__ == "__main__":
    sys.exit(main())
