# ============================================================================
# saif_window.py         activity file restricted to the measured window
# ============================================================================

import re
import sys
from pathlib import Path

# Verilator writes the time of its last dump as the duration and counts each
# net's low time from zero, so both are taken back to the window start. The
# last dump comes before the closing clock edge, so it may lie up to a cycle
# before the window end the bench reports.
LAST_DUMP_SLACK_PS = 10000

DURATION = re.compile(r"\(DURATION (\d+)\)")
TIMES = re.compile(r"\(T0 \d+\) \(T1 (\d+)\)")
NET = re.compile(r"\((\S+) \(T0 \d+\) \(T1 \d+\)( \(\w+ \d+\))*\)")

# OpenSTA's SAIF lexer takes no '/' in a name, escaped or not, so the flat
# names of a routed netlist (u_fir/_123_) end its parse. Its reader takes the
# quoted string of (INSTANCE "name" id as the instance name and compares it
# with the name its Verilog reader keeps, where '/', '[', ']' and '\' are
# escaped. Names the lexer takes stay as Verilator writes them. Should a
# later reader take the identifier instead, the report's instance check fails.
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*")
STA_ESCAPED = re.compile(r"([/\[\]\\])")


class WindowError(Exception):
    pass


def quoted_instance(name):
    sta_name = STA_ESCAPED.sub(r"\\\1", name)
    return '"' + sta_name.replace("\\", "\\\\").replace('"', '\\"') + '" flat'


def leaf_instances(lines):
    """Line index of each instance, true for those holding no instance."""
    leaves = {}
    stack = []
    in_nets = False
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith("(INSTANCE "):
            if stack:
                leaves[stack[-1]] = False
            leaves[index] = True
            stack.append(index)
        elif text == "(NET":
            in_nets = True
        elif text == ")":
            if in_nets:
                in_nets = False
            elif stack:
                stack.pop()
    if stack or in_nets:
        raise WindowError("instance scopes do not close")
    return leaves


def rewrite(lines, duration, scope):
    """Times from the window start, names for the reader, leaf instances."""
    leaves = leaf_instances(lines)
    scope_names = scope.split("/")
    output = []
    listed = []
    left_out = 0
    stack = []
    in_nets = False
    for index, line in enumerate(lines):
        text = line.strip()
        indent = line[:len(line) - len(line.lstrip())]
        if DURATION.fullmatch(text):
            line = f"{indent}(DURATION {duration})"
        elif text.startswith("(INSTANCE "):
            name = text[len("(INSTANCE "):]
            stack.append((name, index))
            names = [name for name, _ in stack]
            if leaves[index] and len(names) > len(scope_names) and names[:len(scope_names)] == scope_names:
                listed.append("/".join(names[len(scope_names):]))
            if not IDENTIFIER.fullmatch(name):
                line = f"{indent}(INSTANCE {quoted_instance(name)}"
        elif text == "(NET":
            in_nets = True
        elif text == ")":
            if in_nets:
                in_nets = False
            elif stack:
                stack.pop()
        elif in_nets:
            match = NET.fullmatch(text)
            if not match:
                raise WindowError(f"line {index + 1} not understood: {text[:80]}")
            name = match.group(1)
            if not IDENTIFIER.fullmatch(name):
                # A scope's nets annotate only the ports of its instance, so
                # a flat wire name in a hierarchical instance carries nothing
                # the reader uses. In a cell it would be a lost port.
                if leaves[stack[-1][1]]:
                    path = "/".join(scope_name for scope_name, _ in stack)
                    raise WindowError(f"port {path}/{name} has a name the SAIF reader cannot take")
                left_out += 1
                continue
            high = max(int(high) for high in TIMES.findall(text))
            if high > duration:
                raise WindowError(f"net {name} high for {high} ps in a {duration} ps window")
            line = TIMES.sub(lambda times: f"(T0 {duration - int(times.group(1))}) (T1 {times.group(1)})", line)
        output.append(line)
    if not listed:
        raise WindowError(f"no instance below {scope}")
    return output, listed, left_out


def main():
    raw, log, output, instances = map(Path, sys.argv[1:5])
    scope = sys.argv[5]
    values = dict(re.findall(r"^POWER (window_start_ps|window_end_ps) (\d+)$", log.read_text(), re.M))
    if len(values) != 2:
        sys.exit(f"saif_window: {log} reports no activity window")
    start = int(values["window_start_ps"])
    end = int(values["window_end_ps"])

    lines = raw.read_text().splitlines()
    written = next((int(match.group(1)) for match in map(DURATION.fullmatch, map(str.strip, lines)) if match), None)
    if written is None:
        sys.exit(f"saif_window: {raw} has no duration")
    if not 0 <= end - written <= LAST_DUMP_SLACK_PS:
        sys.exit(f"saif_window: {raw} ends at {written} ps, the window at {end} ps")

    try:
        text, listed, left_out = rewrite(lines, written - start, scope)
    except WindowError as error:
        sys.exit(f"saif_window: {raw}: {error}")
    output.write_text("\n".join(text) + "\n")
    instances.write_text("\n".join(listed) + "\n")
    if left_out:
        print(f"saif_window: {left_out} wires with flat names in hierarchical instances left out of {output}")


if __name__ == "__main__":
    main()
