# Timing sessions side by side

import os
import re
import shlex
import subprocess
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\(", re.M)


class SessionError(Exception):
    pass


class Session:
    def __init__(self, name, script, env):
        self.name = name
        self.script = script
        self.env = env
        self.results = None
        self.log = None
        self.seconds = 0.0

    def run(self, timer, out, timeout):
        out = Path(out)
        self.results = out / f"{self.name}.results"
        self.log = out / f"{self.name}.log"
        self.results.unlink(missing_ok=True)
        env = dict(os.environ)
        env.update({key: str(value) for key, value in self.env.items()})
        env["TIMING_RESULTS"] = str(self.results)
        started = time.time()
        with open(self.log, "w") as log:
            try:
                status = subprocess.run(shlex.split(timer) + [str(self.script)], env=env, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=timeout).returncode
            except subprocess.TimeoutExpired:
                status = "timeout"
        self.seconds = time.time() - started
        return status

    def lines(self):
        """Tab-separated fields of each line of the results file, which must end with 'end'."""
        if not self.results.exists():
            raise SessionError(f"{self.name}: no results file ({self.log})")
        rows = [line.split("\t") for line in self.results.read_text().splitlines()]
        if not rows or rows[-1] != ["end"]:
            raise SessionError(f"{self.name}: results file cut short ({self.results})")
        return rows[:-1]


def run_all(sessions, timer, jobs, out, timeout, log):
    """Run the sessions, at most jobs at a time; return the names of those that failed."""
    Path(out).mkdir(parents=True, exist_ok=True)
    failed = []
    lock = threading.Lock()

    def one(session):
        with lock:
            log(f"{session.name}: started")
        status = session.run(timer, out, timeout)
        with lock:
            if status != 0:
                failed.append(session.name)
                log(f"{session.name}: FAILED ({'time-out' if status == 'timeout' else f'exit {status}'}), "
                    f"see {session.log}")
                for line in tail(session.log, 4):
                    log(f"  {line}")
            else:
                log(f"{session.name}: done in {session.seconds:.0f} s")

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        list(pool.map(one, sessions))
    return failed


def tail(path, count):
    try:
        return Path(path).read_text(errors="replace").splitlines()[-count:]
    except OSError:
        return []


def instances_of(netlist, module):
    """Names of the instances of one module in a structural netlist."""
    text = Path(netlist).read_text()
    return sorted(name.lstrip("\\") for cell, name in INSTANCE.findall(text) if cell == module)


def require_files(paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise SessionError(f"missing input: {', '.join(missing)}")
