#!/usr/bin/env python3
import argparse
import os
import sys


def drop_term(copy, path, line, term):
    """One term taken out of a clock gate's enable in a copy of the RTL."""
    target = os.path.join(copy, path)
    with open(target) as source:
        text = source.read()
    if text.count(line) != 1:
        sys.exit(f"{path}: the enable line was found {text.count(line)} times")
    name, terms = line.rstrip(";").split(" = ")
    kept = [word for word in terms.split(" | ") if word != term]
    if len(kept) != len(terms.split(" | ")) - 1:
        sys.exit(f"{path}: {term} is not a term of {name}")
    with open(target, "w") as out:
        out.write(text.replace(line, f"{name} = {' | '.join(kept)};"))
    print(f"{path}: {term} dropped from the enable")


def value_gate(copy):
    """u_clock_gate_value of the loop filter no longer opens for the rate addend."""
    drop_term(copy, "rtl/trk_loop_filter.sv",
              "assign value_clock_on = write_step | (in_step & in_tag_q == 4'd0) | ~running_q;",
              "(in_step & in_tag_q == 4'd0)")


def configuration_gate(copy):
    """u_clock_gate_configuration of the command block no longer opens for loop filter writes."""
    drop_term(copy, "rtl/trk_cmd.sv",
              "assign configuration_clock_on = loop_write_valid | chan_request_q | ~running_q;",
              "loop_write_valid")


CHANGES = {"value-gate": value_gate, "configuration-gate": configuration_gate}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=CHANGES)
    parser.add_argument("--copy", required=True)
    args = parser.parse_args()
    CHANGES[args.change](args.copy)


if __name__ == "__main__":
    main()
