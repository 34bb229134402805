#!/usr/bin/env python3
# Bank map check against a bench's write record

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import pse_model  # noqa: E402

SHOWN = 20


class CheckError(Exception):
    pass


def say(text):
    print(f"bank-map-check: {text}", flush=True)


def normal(name):
    """Compare instance names with the hierarchy written as dots and no escapes."""
    return re.sub(r"[\\\s]", "", name).replace("/", ".")


def bits(text):
    high, _, low = text.partition(":")
    high, low = int(high), int(low or high)
    if high < low:
        raise CheckError(f"bit range {text} runs upward")
    return high, low


def field(value, span):
    high, low = span
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def read_map(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing map {path}")
    places = {}
    homes = {}
    others = set()
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise CheckError(f"{path} holds no rows")
    for number, row in enumerate(rows, start=2):
        try:
            instance = normal(row["instance"])
            if row["role"] != "depth bank":
                others.add(instance)
                continue
            channel = int(row["channel"])
            depths = range(int(row["depth_first"]), int(row["depth_last"]) + 1)
            rows_span = range(int(row["row_first"]), int(row["row_last"]) + 1)
            i_bits, q_bits = bits(row["i_bits"]), bits(row["q_bits"])
        except (KeyError, ValueError, TypeError) as error:
            raise CheckError(f"{path} line {number}: cannot read ({error})")
        if len(depths) != len(rows_span):
            raise CheckError(f"{path} line {number}: {len(depths)} depths in {len(rows_span)} rows")
        for depth, bank_row in zip(depths, rows_span):
            key = (channel, depth)
            place = (instance, bank_row)
            if key in homes or place in places:
                raise CheckError(f"{path} line {number}: channel {channel} depth {depth} or row {bank_row} "
                                 f"of {row['instance']} mapped twice")
            homes[key] = (instance, bank_row, i_bits, q_bits)
            places[place] = key
    return homes, places, others


def expected_words(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing beats {path}")
    model = pse_model.PseModel()
    model.run(pse_model.read_hex(path))
    if len(model.closed_sets) != 1 or model.error:
        raise CheckError(f"the model makes {len(model.closed_sets)} sets with in_error {int(model.error)} "
                         f"from {path}; the bench must send exactly one set without errors")
    words = {}
    for channel, column in enumerate(model.closed_sets[0]):
        for depth, word in enumerate(column):
            words[(channel, depth)] = (word & pse_model.MASK32, word >> 32)
    pairs = set(words.values())
    if len(pairs) != len(words) or (0, 0) in pairs:
        raise CheckError("the bench's words are not distinct and non-zero, so they cannot place each word")
    if pairs & {(q, i) for i, q in pairs}:
        raise CheckError("some word equals another with I and Q exchanged, so a swap of the halves could pass")
    return words, model.output


def read_record(path, prefix):
    if not os.path.isfile(path):
        raise CheckError(f"missing write record {path}")
    writes = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            match = re.match(r"\s*([\d.]+)\s+(\d+)\s+(\S+)\s+(.+?)\s*$", line)
            if not match:
                raise CheckError(f"{path} line {number}: cannot read {line.strip()!r}")
            at, row, data, where = match.groups()
            where = normal(where)
            if not where.startswith(prefix):
                raise CheckError(f"{path} line {number}: {where} is not under {prefix}")
            if not re.fullmatch(r"[0-9a-fA-F]+", data):
                raise CheckError(f"{path} line {number}: unknown data {data} at row {row} of {where}")
            writes.append((float(at), where[len(prefix):], int(row), int(data, 16)))
    if not writes:
        raise CheckError(f"{path} records no writes")
    return writes


def check(arguments):
    homes, places, others = read_map(arguments.map)
    say(f"map {arguments.map}: {len(homes)} words in {len({home[0] for home in homes.values()})} banks, "
        f"{len(others)} other macros")
    words, output = expected_words(arguments.beats)
    say(f"model: {len(words)} distinct words from the beats in {arguments.beats}")
    missing = sorted(set(words) - set(homes))
    if missing:
        raise CheckError(f"the map places no bank word for {len(missing)} words, first channel "
                         f"{missing[0][0]} depth {missing[0][1]}")
    owners = {pair: key for key, pair in words.items()}
    writes = read_record(arguments.record, normal(arguments.prefix))
    say(f"record {arguments.record}: {len(writes)} writes")

    # Judge every write to a bank against the word that the map puts there
    found = {key: 0 for key in words}
    elsewhere = {}
    problems = []
    counts = {"cleared": 0, "placed": 0, "other macros": 0}
    for at, where, row, data in writes:
        if where in others:
            counts["other macros"] += 1
            continue
        key = places.get((where, row))
        if key is None:
            problems.append(f"{at} ns: row {row} of {where} is written but holds no word of the map")
            continue
        if data == 0:
            counts["cleared"] += 1
            continue
        _, _, i_bits, q_bits = homes[key]
        pair = (field(data, i_bits), field(data, q_bits))
        if words.get(key) == pair:
            found[key] += 1
            counts["placed"] += 1
            continue
        owner = owners.get(pair)
        if owner is not None:
            elsewhere.setdefault(owner, []).append((where, row))
            home = homes[owner]
            problems.append(f"{at} ns: row {row} of {where} holds the word of channel {owner[0]} depth "
                            f"{owner[1]}, which the map puts at row {home[1]} of {home[0]}; the map gives "
                            f"this row to channel {key[0]} depth {key[1]}")
        elif owners.get(pair[::-1]) is not None:
            owner = owners[pair[::-1]]
            problems.append(f"{at} ns: row {row} of {where} holds the word of channel {owner[0]} depth "
                            f"{owner[1]} with I and Q in each other's bits")
        else:
            problems.append(f"{at} ns: row {row} of {where} holds {data:016x}, no word of the set")

    # Every word must reach its own place
    lost = [key for key in words if found[key] == 0]
    for key in lost:
        home = homes[key]
        seen = elsewhere.get(key)
        where = f", found at row {seen[0][1]} of {seen[0][0]}" if seen else ", found nowhere"
        problems.append(f"channel {key[0]} depth {key[1]} not at row {home[1]} of {home[0]}{where}")
    wrong = sorted(set(lost) | set(elsewhere))

    # Compare the output beats with the model when the bench gave them
    if arguments.output:
        if not os.path.isfile(arguments.output):
            raise CheckError(f"missing output {arguments.output}")
        with open(arguments.output) as handle:
            beats = [line.split() for line in handle if line.strip()]
        if len(beats) != len(output):
            problems.append(f"{len(beats)} output beats, the model gives {len(output)}")
        for number, (beat, (data, first, last)) in enumerate(zip(beats, output)):
            if len(beat) != 4 or not re.fullmatch(r"[0-9a-fA-F]+", beat[3]) or int(beat[3], 16) != data or \
                    beat[1:3] != [str(int(first)), str(int(last))]:
                problems.append(f"output beat {number} is {' '.join(beat)}, the model gives "
                                f"{int(first)} {int(last)} {data:032x}")
        say(f"output {arguments.output}: {len(beats)} beats compared with the model")

    say(f"{counts['placed']} writes of set words, {counts['cleared']} zero writes, "
        f"{counts['other macros']} writes to the other macros")
    for problem in problems[:SHOWN]:
        say(problem)
    if len(problems) > SHOWN:
        say(f"... and {len(problems) - SHOWN} more")
    if problems:
        raise CheckError(f"{len(wrong)} of {len(words)} words not where the map puts them, "
                         f"{len(problems)} problems")
    say(f"PASS {len(words)} of {len(words)} words at their mapped bank, row and bits")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True, help="bank map CSV")
    parser.add_argument("--record", required=True, help="write record dumped by the bench")
    parser.add_argument("--beats", required=True, help="input beats the bench sent, for the model")
    parser.add_argument("--output", help="output beats the bench received")
    parser.add_argument("--prefix", default="pse_bank_map_tb.dut.", help="bench path above pse_top")
    arguments = parser.parse_args()
    try:
        check(arguments)
    except CheckError as error:
        say(f"FAIL {error}")
        return 1
    except (OSError, ValueError) as error:
        say(f"FAIL cannot run: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
