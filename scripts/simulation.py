"""Runs a simulator command on a list of sources and returns its log."""
import os
import signal
import subprocess


class SimulationError(Exception):
    pass


def run_simulation(command, sources, top, work, timeout, defines=()):
    for source in sources:
        if not os.path.isfile(source):
            raise SimulationError(f"{source} does not exist")
    files = os.path.join(work, "files.f")
    with open(files, "w") as out:
        out.write("".join(f"+define+{name}\n" for name in defines))
        out.write("".join(os.path.abspath(source) + "\n" for source in sources))
    line = command.format(files=os.path.abspath(files), top=top, work=os.path.abspath(work))
    log = os.path.join(work, "simulation.log")
    with open(log, "w") as out:
        process = subprocess.Popen(["bash", "-c", line], stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise SimulationError(f"the simulation ran past {timeout} s ({log})")
    text = open(log, errors="replace").read()
    if process.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise SimulationError(f"the simulation ended with status {process.returncode} ({log}):\n{tail}")
    return text
