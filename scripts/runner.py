import os
import signal
import subprocess


def run(command, timeout, cwd=None, env=None):
    """Run a command in a process group of its own and return its exit code and output.

    The code is None after a time-out, when the whole group is killed, so no
    child of the simulator is left running.
    """
    process = subprocess.Popen(command, cwd=cwd, env=env, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
        return process.returncode, output
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        return None, output
