import os
import shutil
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class Miss(Exception):
    pass


def need(path, what="file"):
    path = Path(path)
    if not path.is_file():
        raise Miss(f"{what} {path} does not exist")
    return path


def work(name):
    folder = ROOT / os.environ.get("CHECK_OUT", "build/checks") / name
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def run(command, log, minutes, cwd=ROOT, env=None):
    if shutil.which(command[0]) is None:
        raise Miss(f"{command[0]} is not on PATH")
    log = Path(log)
    started = time.time()
    with log.open("w") as output:
        try:
            done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                  env=None if env is None else os.environ | env, timeout=60 * minutes)
        except subprocess.TimeoutExpired:
            raise Miss(f"{command[0]} ran past {minutes} minutes; see {log}") from None
    text = log.read_text(errors="replace")
    if done.returncode != 0:
        raise Miss(f"{command[0]} exited with {done.returncode} after {time.time() - started:.0f} s; see {log}")
    return text


def tcl_word(value):
    return "{" + str(value) + "}"


def run_tcl(tool, script, settings, folder, stem, minutes, threads=1):
    # Every script ends by printing END, so that a session that stops early is caught where the tool exits with 0.
    folder = Path(folder)
    start = folder / f"{stem}.tcl"
    lines = [f"set {name} {tcl_word(value)}" for name, value in settings.items()]
    lines.append(f"source {ROOT / 'scripts' / script}")
    start.write_text("\n".join(lines) + "\n")
    command = [tool, "-exit", "-no_init"]
    if tool == "openroad":
        command += ["-threads", str(threads)]
    text = run(command + [str(start)], folder / f"{stem}.log", minutes)
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if errors:
        raise Miss(f"{tool} reported '{errors[0][:160]}'; see {folder / stem}.log")
    if not text.rstrip().endswith("END"):
        raise Miss(f"{tool} stopped before the end of {script}; see {folder / stem}.log")
    return text


def records(text, key):
    return [line.split()[1:] for line in text.splitlines() if line.split()[:1] == [key]]


def check(name, limit, body):
    # body returns (passed, figure) or (passed, figure, limit); any exception fails the check
    try:
        passed, figure, *given = body()
        limit = given[0] if given else limit
    except Miss as error:
        print(f"{name}: cannot run: {error}")
        passed, figure = False, "n/a"
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print(f"{name}: cannot run: the script failed")
        passed, figure = False, "n/a"
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure} {limit}", flush=True)
    sys.exit(0 if passed else 1)
