"""Tool runs for the own checks"""

import os
import resource
import signal
import subprocess
import sys
import time


class ToolError(Exception):
    pass


def stop(number, frame):
    raise KeyboardInterrupt


def run_tool(command, log, timeout, echo=None, environment=None, memory_gb=None):
    """Runs a command into a log and returns its exit code, seconds, peak memory in MB and output."""
    started = time.monotonic()

    # Cap each process's address space, so that a run too large for the shared machine fails instead of starving it
    def limit():
        if memory_gb:
            size = int(memory_gb * 1024 ** 3)
            resource.setrlimit(resource.RLIMIT_AS, (size, size))

    signal.signal(signal.SIGTERM, stop)
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, text=True,
                                       env=environment, start_new_session=True, preexec_fn=limit)
        except FileNotFoundError:
            raise ToolError(f"{command[0]} is not on PATH")

        # Poll, echo progress and stop at the time-out
        shown = 0
        try:
            while True:
                pid, status, usage = os.wait4(process.pid, os.WNOHANG)
                if pid:
                    break
                if time.monotonic() - started > timeout:
                    os.killpg(process.pid, signal.SIGKILL)
                    os.wait4(process.pid, 0)
                    raise ToolError(f"{command[0]} timed out after {timeout} s, see {log}")
                shown = echo_lines(log, shown, echo)
                time.sleep(1)
        except KeyboardInterrupt:
            os.killpg(process.pid, signal.SIGKILL)
            raise
        process.returncode = os.waitstatus_to_exitcode(status)
    echo_lines(log, shown, echo)
    with open(log) as handle:
        text = handle.read()
    return process.returncode, time.monotonic() - started, usage.ru_maxrss / 1024.0, text


def echo_lines(log, shown, prefix):
    if prefix is None:
        return shown
    with open(log, errors="replace") as handle:
        lines = handle.read().split("\n")[:-1]
    for line in lines[shown:]:
        if line.startswith(prefix):
            print(line, flush=True)
    return len(lines)


def fail(name, message):
    print(f"{name}: FAIL {message}", flush=True)
    sys.exit(1)
