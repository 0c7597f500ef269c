#!/usr/bin/env python3
"""Counterexample summary

Reads a verifier's output and prints the error and its trace as one line per
rule, with the link messages or alignment flits that each step sent or
received.
"""

import re
import sys

NAMES = {
    "M_RDSHARED": "RdShared",
    "M_RDOWN": "RdOwn",
    "M_MKOWN": "MkOwn",
    "M_WRBACK": "WrBack",
    "M_SNPRESP": "SnpResp",
    "M_COMPDATA": "CompData",
    "M_COMPOWN": "CompOwn",
    "M_WRACK": "WrAck",
    "M_SNOOP": "Snoop",
    "M_CREDIT": "Credit",
}


def message(state, channel, index):
    prefix = f"{channel}.msg[{index}]."
    op = state.get(prefix + "op", "Undefined")
    name = NAMES.get(op, op)
    fields = []
    if op == "M_CREDIT":
        fields.append(state[prefix + "vc"].replace("VC_", "").lower() + " VC")
    else:
        slot = state.get(prefix + "slot", "Undefined")
        if slot != "Undefined":
            fields.append("slot " + slot)
        line = state.get(prefix + "line", "Undefined")
        if line != "Undefined":
            fields.append("line " + line)
        data = [state.get(f"{prefix}data[{h}]", "Undefined") for h in (0, 1)]
        if "Undefined" not in data:
            fields.append("data " + "/".join(data))
    return f"{name}({', '.join(fields)})"


def count(state, channel):
    value = state.get(channel + ".count", "0")
    return 0 if value == "Undefined" else int(value)


def main():
    text = sys.stdin.read() if len(sys.argv) < 2 else open(sys.argv[1]).read()
    if "side[0].state" in text:
        return handshake(text)
    start = text.find("The following is the error trace for the error:")
    if start < 0:
        print("no error trace")
        return 1
    lines = text[start:].splitlines()

    # print the error itself
    error = next(line.strip() for line in lines[1:] if line.strip())
    print(f"error: {error}")

    # an assertion stops the verifier inside the last rule, which then
    # shows no change
    trace = [line for line in lines if line.startswith("Rule")]
    steps = len(trace)
    stops_inside = not (error == "deadlock" or error.startswith("invariant"))

    state = {}
    step = 0
    edge = 0
    rule = None
    for line in lines:
        if line.startswith("Startstate") or line.startswith("Rule"):
            rule = line
            before = dict(state)
            continue
        if line.startswith("End of the error trace"):
            break
        if rule is None:
            continue
        if line.startswith("----------"):
            if rule.startswith("Rule"):
                step += 1
                if rule.startswith('Rule "clock') or not rule.startswith('Rule "'):
                    edge += 1
                describe(edge if 'Rule "clock' in rule else step, rule, before, state,
                         stops_inside and step == steps)
            rule = None
            continue
        match = re.match(r"\s*([^:]+):(.*)$", line)
        if match:
            state[match.group(1)] = match.group(2)
    return 0


def undefined(state, key):
    return state.get(key, "Undefined") == "Undefined"


def waiting(state):
    count = int(state.get("waiters.count", "0"))
    return [state[f"waiters.slot[{i}]"] for i in range(count)]


def describe_clock(step, before, after, failed):
    """One edge of the pipeline model, from the difference of two states"""
    events = []

    # wakes that were left for this edge
    for w in range(8):
        if before.get(f"wake[{w}]") == "true":
            events.append(f"wake for way {w}")

    # home messages dispatched at the last edge take effect now
    for i in (0, 1):
        op = before.get(f"disp[{i}].op")
        way = before.get(f"disp[{i}].way")
        if op == "H_GRANT":
            events.append(f"grant of way {way} takes effect")
        elif op == "H_RELEASE":
            line = before.get(f"entry[{way}].tag")
            events.append(f"release of way {way} (line {line}) takes effect")

    # decision in cycle 2
    who = before.get("p2.who")
    if who == "W_REQUEST":
        slot = before["p2.slot"]
        line = before[f"slot[{slot}].line"]
        kind = "write" if before[f"slot[{slot}].write"] == "true" else "read"
        released = [before.get(f"disp[{i}].way") for i in (0, 1)
                    if before.get(f"disp[{i}].op") == "H_RELEASE"]
        if failed:
            events.append(f"{kind} of line {line} (slot {slot}) decides and fails")
        elif slot in waiting(after):
            events.append(f"{kind} of line {line} (slot {slot}) waits")
        else:
            ways = [w for w in range(8)
                    if after.get(f"entry[{w}].valid") == "true"
                    and (before.get(f"entry[{w}].valid") != "true"
                         or str(w) in released)]
            where = f" in way {ways[0]}" if ways else ""
            events.append(f"{kind} of line {line} (slot {slot}) issues{where}")
    elif who == "W_SNOOP":
        line = before["snoop.line"]
        if failed:
            events.append(f"snoop of line {line} decides and fails")
        elif after.get("snoop.state") == "N_WAIT":
            events.append(f"snoop of line {line} waits for way {after['snoop.way']}")
        else:
            events.append(f"snoop of line {line} answered")

    # wakes
    for s in range(8):
        if before.get(f"slot[{s}].state") == "S_WAIT" and after.get(f"slot[{s}].state") == "S_WOKEN":
            events.append(f"slot {s} woken")

    # flit dispatched at this edge
    for i in (0, 1):
        op = after.get(f"disp[{i}].op")
        way = after.get(f"disp[{i}].way")
        if op == "H_GRANT":
            events.append(f"home dispatches grant of way {way}")
        elif op == "H_RELEASE":
            events.append(f"home dispatches release of way {way}")
    if before.get("snoop.state") in ("N_IDLE", None) and after.get("snoop.state") not in ("N_IDLE", None):
        events.append(f"home dispatches snoop of line {after['snoop.line']}")

    # intake into cycle 1
    if after.get("p1.who") == "W_REQUEST":
        slot = after["p1.slot"]
        line = after[f"slot[{slot}].line"]
        kind = "write" if after[f"slot[{slot}].write"] == "true" else "read"
        if before.get(f"slot[{slot}].state") == "S_WOKEN":
            events.append(f"waiting {kind} of line {line} (slot {slot}) enters cycle 1")
        else:
            events.append(f"AXI {kind} of line {line} enters cycle 1 (slot {slot})")
    elif after.get("p1.who") == "W_SNOOP":
        events.append(f"snoop of line {after['snoop.line']} enters cycle 1")

    if failed:
        events = [e for e in events if "fails" in e or "takes effect" in e]
    print(f"edge {step:2d}: " + ("; ".join(events) if events else "idle"))


def describe(step, rule, before, after, failed):
    match = re.match(r'Rule "([^"]+)"(.*) fired\.', rule)
    name, params = match.group(1), match.group(2).strip(", ")
    if name.startswith("clock"):
        describe_clock(step, before, after, failed)
        return
    if name in ("next round", "stop"):
        print(f"         ({name})")
        return
    text = name + (f" ({params})" if params else "")
    events = []

    # messages taken from the head of a channel
    taken = {"a2h": 0, "h2a": 0}
    if name.startswith("adapter receives"):
        taken["h2a"] = 2 if "one flit" in name else 1
    if name == "home receives":
        taken["a2h"] = 1
    for channel, n in taken.items():
        for i in range(n):
            events.append("takes " + message(before, channel, i))

    # messages added at the tail
    for channel in ("a2h", "h2a"):
        old = count(before, channel) - taken[channel]
        new = count(after, channel)
        for i in range(old, new):
            events.append("sends " + message(after, channel, i))

    print(f"{step:3d}  {text}")
    for event in events:
        print(f"       {event}")


def handshake(text):
    """Trace of the handshake model, with sequence numbers counted from 0"""
    start = text.find("The following is the error trace for the error:")
    if start >= 0:
        lines = text[start:].splitlines()
        error = next(line.strip() for line in lines[1:] if line.strip())
    else:
        match = re.search(r"liveness property .* violated:", text)
        if not match:
            print("no error trace")
            return 1
        lines = text[match.start():].splitlines()
        error = lines[0].strip()
    print(f"error: {error}")

    # rebuild each state from the differences
    states = []
    rules = []
    state = {}
    rule = None
    for line in lines[1:]:
        if line.startswith("Startstate") or line.startswith("Rule"):
            rule = line
            continue
        if line.startswith("End of the error trace"):
            break
        if rule is None:
            continue
        if line.startswith("----------"):
            states.append(dict(state))
            rules.append(rule)
            rule = None
            continue
        match = re.match(r"\s*([^:]+):(.*)$", line)
        if match:
            state[match.group(1)] = match.group(2)
    if rule is not None:
        states.append(dict(state))
        rules.append(rule)

    sent = [0, 0]
    for step in range(1, len(states)):
        before, after = states[step - 1], states[step]
        match = re.match(r'Rule "([^"]+)", i: (\d) fired', rules[step])
        if not match:
            continue
        name, i = match.group(1), int(match.group(2))
        j = 1 - i
        events = []
        if name == "send alignment flit":
            sent[i] += 1
            k = int(after[f"wire[{i}].count"]) - 1
            events.append("sends " + align_flit(after, i, k, sent))
        elif name == "send normal flit":
            events.append("sends a normal flit")
        elif name in ("receive flit", "aligner drops alignment flit"):
            kind = before[f"wire[{j}].flit[0].kind"]
            flit = align_flit(before, j, 0, sent) if kind == "F_ALIGN" else "a normal flit"
            if name.startswith("aligner"):
                events.append(f"aligner drops {flit}")
            else:
                events.append(f"takes {flit}")
                events += side_changes(before, after, i)
        elif name == "start running":
            events.append("runs")
        else:
            events.append(name + ", a genuine cause" if "falls" in name or "request" in name else name)
            events += side_changes(before, after, i)
        if step == len(states) - 1 and error.startswith(("Assertion", "invariant")):
            events.append("the check fails here")
        print(f"{step:3d}  side {i}: " + "; ".join(events))
    return 0


def align_flit(state, i, k, sent):
    prefix = f"wire[{i}].flit[{k}]."
    number = sent[i] - int(state[prefix + "age"])
    bit = "set" if state[prefix + "ack"] == "true" else "clear"
    if state.get(prefix + "echo_valid") == "true":
        echo = f"echo {sent[1 - i] - int(state[prefix + 'echo'])}"
    else:
        echo = "no echo"
    return f"Align {number} (bit {bit}, {echo})"


def side_changes(before, after, i):
    def flag(key):
        return (before.get(f"side[{i}].{key}"), after.get(f"side[{i}].{key}"))
    events = []
    old, new = flag("state")
    if old == "RUNNING" and new != "RUNNING":
        events.append(f"enters link reset ({after['clear_entries']} since the last genuine cause)")
    elif old != new:
        events.append("goes " + new.lower())
    if flag("aligned") == ("false", "true"):
        events.append("aligner locks")
    if flag("trusted") == ("false", "true"):
        events.append("trusts the other side")
    if flag("received") == ("false", "true"):
        events.append("takes the acknowledgement")
    if flag("received") == ("true", "false") and new == "ALIGNING" and old == "ALIGNING":
        events.append("drops its acknowledgement")
    return events


if __name__ == "__main__":
    sys.exit(main())
