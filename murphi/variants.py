#!/usr/bin/env python3

import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
BUILD = os.path.join(os.environ.get("MURPHI_BUILD", "build/murphi"), "variants")
THREADS = os.environ.get("MURPHI_THREADS", "4")
TIMEOUT = 300

LANE = "srm_lane_pipe"
MESSAGES = "srm_messages"

NO_CREDIT_INVARIANTS = [
    ("  credits + credit_pulses + xbar.count = XBAR_CREDITS;", "  true;"),
    ("    outstanding[l] = lane[l].count + updates[l].count", "    true"),
]

# A range waits behind a held head only with 5 ranges in flight, which is
# explored in time without open connections and injection.
RANGES_ONLY = [
    ("    occupancy() < IN_FLIGHT & (!inject | writes())",
     "    occupancy() < IN_FLIGHT & !inject & kind = RANGE"),
    ("    !inject | writes()\n", "    !inject\n"),
]

# With several threads the first error found depends on their timing, and
# these two defects can raise another error first.
SINGLE_THREAD = ["--threads", "1"]

# name, model, replacements, extra rumur options, expected error
VARIANTS = [
    ("no_write_buffer", LANE,
     [("    elsif wbuf[d_op.bank].valid & wbuf[d_op.bank].line = d_op.line then",
       "    elsif false then")],
     [], "merge of a stale line"),
    ("no_w_stage_forward", LANE,
     [("    if same_line(w_op, d_op) then\n      next_m_data := w_data;",
       "    if false then\n      next_m_data := w_data;")],
     [], "merge of a stale line"),
    ("queue_write_in_read_cycle", LANE,
     [("    if !(read & head.bank = b) then leave[b] := oldest(b) end;",
       "    leave[b] := oldest(b);")],
     [], "merge of undefined line data"),
    ("w_write_in_read_cycle", LANE,
     [("  straight := writing & oldest(w_op.bank) = QUEUE & !(read & head.bank = w_op.bank);",
       "  straight := writing & oldest(w_op.bank) = QUEUE;")],
     [], "merge of undefined line data"),
    ("w_write_passes_queue", LANE,
     [("  straight := writing & oldest(w_op.bank) = QUEUE & !(read & head.bank = w_op.bank);",
       "  straight := writing & !(read & head.bank = w_op.bank);")],
     [], "writes of one bank left out of order"),
    ("queue_newest_first", LANE,
     [("    if found = QUEUE & queue[i].valid & queue[i].bank = b then found := i end;",
       "    if queue[i].valid & queue[i].bank = b then found := i end;")],
     [], "writes of one bank left out of order"),
    ("no_issue_stall", LANE,
     [("  return queued(op.bank) = QUEUE & writes() & w_op.bank = op.bank;",
       "  return false;")],
     [], "write queue overflow"),
    ("no_read_hit", LANE,
     [("    for i: 0..QUEUE - 1 do\n"
       "      if queued_line(i, head) then next_r_data := stored(queue[i]) end;\n"
       "    end;\n"
       "    if enter & same_line(w_op, head) then next_r_data := stored(word) end;\n", "")],
     [], "read missed a pending write of its line"),
    ("read_hit_oldest_entry", LANE,
     [("    for i: 0..QUEUE - 1 do\n      if queued_line(i, head) then next_r_data",
       "    for i := QUEUE - 1 to 0 by -1 do\n      if queued_line(i, head) then next_r_data")],
     [], "read missed a pending write of its line"),
    ("no_read_hit_on_w", LANE,
     [("    if enter & same_line(w_op, head) then next_r_data := stored(word) end;\n", "")],
     [], "read missed a pending write of its line"),
    ("write_buffer_held", LANE,
     [("  WBUF_ONE_CYCLE: true; ", "  WBUF_ONE_CYCLE: false;")],
     [], "stored uncorrectable error hidden by an equally old copy"),
    ("loop_drops_poison", LANE,
     [("      input := w_data;", "      input := w_data;\n      input.bad := false;")],
     [], "poisoned line merged as good"),
    ("poisoned_line_written", LANE,
     [("  return w_op.valid & !w_data.bad;", "  return w_op.valid;")],
     [], "line version written twice"),
    ("open_not_written", LANE,
     [("  writing := writes();", "  writing := writes() & w_op.kind = RANGE;")],
     [], "an idle lane has written every merge"),
    ("issue_other_bank_first", LANE,
     [("  head := fifo_head();\n  issue := false;",
       "  if fifo_count > 1 & !follows(fifo[0]) & stalled(fifo[0])"
       " & fifo[1].bank != fifo[0].bank then\n"
       "    head := fifo[1];\n"
       "    fifo[1] := fifo[0];\n"
       "    fifo[0] := head;\n"
       "  end;\n"
       "  head := fifo_head();\n  issue := false;"),
      ("  FIFO_DEPTH: 3;", "  FIFO_DEPTH: 4;"),
      ("  IN_FLIGHT: 4;", "  IN_FLIGHT: 5;")] + RANGES_ONLY,
     [], "ranges left the lane out of order"),
    ("issue_waits_for_buffer", LANE,
     [("    elsif !stalled(head) then", "    elsif !stalled(head) & wbuf[head.bank].valid then")],
     [], "input FIFO overflow"),
    ("issue_waits_for_buffer_deep_fifo", LANE,
     [("    elsif !stalled(head) then", "    elsif !stalled(head) & wbuf[head.bank].valid then"),
      ("  FIFO_DEPTH: 3;", "  FIFO_DEPTH: 4;")],
     [], "deadlock"),

    ("open_without_room", MESSAGES,
     [("    ranges.count + 1 <= RANGE_QUEUE", "    ranges.count <= RANGE_QUEUE")],
     [], "translation range queue overflow"),
    ("early_xbar_credit", MESSAGES,
     [("  credits := credits - 1;\n",
       "  credits := credits - 1;\n  credit_pulses := credit_pulses + 1;\n"),
      ("  if credit_pulses = XBAR_CREDITS then error \"credit pulse lost\" end;\n"
       "  credit_pulses := credit_pulses + 1;\n", "")],
     [], "crossbar credits conserved"),
    ("early_xbar_credit_unchecked", MESSAGES,
     [("  credits := credits - 1;\n",
       "  credits := credits - 1;\n  credit_pulses := credit_pulses + 1;\n"),
      ("  if credit_pulses = XBAR_CREDITS then error \"credit pulse lost\" end;\n"
       "  credit_pulses := credit_pulses + 1;\n", "")] + NO_CREDIT_INVARIANTS,
     [], "range word without a crossbar slot"),
    ("double_xbar_credit", MESSAGES,
     [("  credit_pulses := credit_pulses + 1;\nend;",
       "  credit_pulses := credit_pulses + 1;\n"
       "  if credit_pulses < XBAR_CREDITS then credit_pulses := credit_pulses + 1 end;\nend;")]
     + NO_CREDIT_INVARIANTS,
     SINGLE_THREAD, "credit above its bound"),
    ("lane_credit_off_by_one", MESSAGES,
     [("    lane_reg_full[l] & outstanding[l] < LANE_CREDITS",
       "    lane_reg_full[l] & outstanding[l] <= LANE_CREDITS")],
     SINGLE_THREAD, "lane FIFO overflow"),
    ("lane_credit_not_taken", MESSAGES,
     [("    outstanding[l] := outstanding[l] + 1;\n", "")] + NO_CREDIT_INVARIANTS,
     [], "without an outstanding range"),
    ("early_lane_credit", MESSAGES,
     [("      updates[l].count := updates[l].count + 1;\n",
       "      updates[l].count := updates[l].count + 1;\n"
       "      outstanding[l] := outstanding[l] - 1;\n"),
      ("    if outstanding[l] = 0 then error \"update without an outstanding range\" end;\n"
       "    outstanding[l] := outstanding[l] - 1;\n", "")] + NO_CREDIT_INVARIANTS,
     [], "update queue overflow"),
    ("completion_keeps_credit", MESSAGES,
     [("      if outstanding[l] = 0 then error \"completion without an outstanding range\" end;\n"
       "      outstanding[l] := outstanding[l] - 1;\n", "")] + NO_CREDIT_INVARIANTS,
     [], "deadlock"),
    # Only open connections, and no deadlock check, so that the liveness
    # property is the one to fail.
    ("completion_keeps_credit_liveness", MESSAGES,
     [("      if outstanding[l] = 0 then error \"completion without an outstanding range\" end;\n"
       "      outstanding[l] := outstanding[l] - 1;\n", ""),
      ("  rule \"block gives one range\"\n    ranges.count + 2 <= RANGE_QUEUE",
       "  rule \"block gives one range\"\n    false"),
      ("  rule \"block splits into two ranges\"\n    ranges.count + 2 <= RANGE_QUEUE",
       "  rule \"block splits into two ranges\"\n    false"),
      ("\n-- COVERAGE\n", "\n-- COVERAGE\n/*\n"),
      ("  output.count = OUTPUT_STAGE & forall l: lane_t do updates[l].count > 0 end;\n",
       "  output.count = OUTPUT_STAGE & forall l: lane_t do updates[l].count > 0 end;\n*/\n"),
     ] + NO_CREDIT_INVARIANTS,
     ["--deadlock-detection", "off"], "liveness property \"all messages drain\" violated"),
    ("lane_serves_newest_first", MESSAGES,
     [("    w := lane[l].entry[0];\n"
       "    for i: 0..LANE_CREDITS - 2 do lane[l].entry[i] := lane[l].entry[i + 1] end;\n"
       "    undefine lane[l].entry[LANE_CREDITS - 1];\n",
       "    w := lane[l].entry[lane[l].count - 1];\n"
       "    undefine lane[l].entry[lane[l].count - 1];\n")],
     [], "words of one connection merged out of order"),
    ("output_serves_newest_first", MESSAGES,
     [("  w := output.entry[0];\n"
       "  for i: 0..OUTPUT_STAGE - 2 do output.entry[i] := output.entry[i + 1] end;\n"
       "  undefine output.entry[OUTPUT_STAGE - 1];\n",
       "  w := output.entry[output.count - 1];\n"
       "  undefine output.entry[output.count - 1];\n")],
     [], "updates of one connection left out of order"),
    ("update_dropped", MESSAGES,
     [("      if updates[l].count = LANE_CREDITS then error \"update queue overflow\" end;\n"
       "      updates[l].entry[updates[l].count] := w;\n"
       "      updates[l].count := updates[l].count + 1;\n",
       "      outstanding[l] := outstanding[l] - 1;\n")],
     [], "every word merged and every update transferred"),
]


def run(name, model, replacements, options, expected):
    with open(os.path.join(HERE, model + ".m")) as source:
        text = source.read()
    for old, new in replacements:
        if text.count(old) != 1:
            return "bad variant: text to replace found %d times" % text.count(old)
        text = text.replace(old, new)
    base = os.path.join(BUILD, name)
    with open(base + ".m", "w") as out:
        out.write(text)
    subprocess.run(["rumur", "--threads", THREADS, "--colour", "off"] + options
                   + ["--output", base + ".c", base + ".m"],
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run(["gcc", "-std=c11", "-O2", "-mcx16", "-o", base, base + ".c", "-lpthread"],
                   check=True)
    try:
        result = subprocess.run([base], capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return "timed out"
    with open(base + ".log", "w") as log:
        log.write(result.stdout)
    match = re.search(r"error trace for the error:\s*\n\s*\n\s*(.*)", result.stdout)
    if "liveness property" in result.stdout:
        match = re.search(r"(liveness property .* violated)", result.stdout)
    if result.returncode == 0 or not match:
        return "no error found"
    steps = len(re.findall(r"^Rule ", result.stdout, re.M))
    message = match.group(1).strip()
    if expected not in message:
        return "unexpected error: " + message
    return "caught after %d steps: %s" % (steps, message)


def main():
    os.makedirs(BUILD, exist_ok=True)
    failures = 0
    for name, model, replacements, options, expected in VARIANTS:
        outcome = run(name, model, replacements, options, expected)
        print("%-34s %-14s %s" % (name, model, outcome))
        if not outcome.startswith("caught"):
            failures += 1
    if failures:
        print("%d variant(s) not caught as expected" % failures)
        sys.exit(1)


if __name__ == "__main__":
    main()
