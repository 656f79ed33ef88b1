#!/usr/bin/env python3
import argparse
import collections
import dataclasses
import json
import math
import sys
import tomllib

import release


@dataclasses.dataclass(frozen=True)
class Spec:
    words: int
    bits: int
    ports: str

    def __str__(self):
        return f"RAM({self.words}x{self.bits}, {self.ports})"


@dataclasses.dataclass
class Impl:
    spec: Spec
    text: str
    area: float
    levels: int                      # select levels added on the read path
    macros: collections.Counter

    @property
    def count(self):
        return sum(self.macros.values())


@dataclasses.dataclass
class Method:
    template: str
    cells: tuple
    ports: str
    test: str
    accepts: object                  # spec -> bool
    expand: object                   # spec -> (count, sub-spec, arrangement) or a cell name

    def as_dict(self):
        return {"template": self.template, "cells": list(self.cells), "head": f"RAM(?n x ?m, {self.ports})",
                "test": self.test}


# ACQUISITION TEMPLATES
# Technology compilation as in Kipps, "An Approach to Component Generation and Technology Adaptation",
# chapter 8. Each template looks at the cells of one port kind and, where its include set matches and its
# exclude set does not, acquires a decomposition method for this release. A new release gets new methods.

def acquire_methods(shapes):
    methods = []
    for ports in sorted({shape["ports"] for shape in shapes.values()}):
        cells = [shape for shape in shapes.values() if shape["ports"] == ports]

        # Hold a smaller array in one cell, leaving words or bits unused.
        for cell in cells:
            methods.append(Method(
                "hold", (cell["name"],), ports,
                f"?n <= {cell['words']} and ?m <= {cell['bits']}, not both equal",
                lambda s, c=cell: s.words <= c["words"] and s.bits <= c["bits"] and
                (s.words, s.bits) != (c["words"], c["bits"]),
                lambda s, c=cell: c["name"]))

        # Cut a wide array into slices side by side, which share the address, or a deep one into banks. The
        # sizes come from cells that agree in the other dimension: above the largest such cell the array is
        # cut at its size, and between two neighbouring sizes at the smaller one.
        for dimension, other, arrangement in (("bits", "words", "side by side"), ("words", "bits", "banked")):
            variable = "?m" if dimension == "bits" else "?n"
            kind = "slice" if dimension == "bits" else "bank"
            for extent in sorted({cell[other] for cell in cells}):
                group = [cell for cell in cells if cell[other] == extent]
                sizes = sorted({cell[dimension] for cell in group})
                for index, size in enumerate(sizes):
                    upper = sizes[index + 1] if index + 1 < len(sizes) else None
                    names = tuple(cell["name"] for cell in group if cell[dimension] in (size, upper))
                    if upper is None:
                        template, test = f"{kind}-above", f"{variable} > {size}"
                    else:
                        template, test = f"{kind}-between", f"{size} < {variable} < {upper}"
                    methods.append(Method(
                        template, names, ports, test,
                        lambda s, d=dimension, lo=size, hi=upper: getattr(s, d) > lo and (hi is None or getattr(s, d) < hi),
                        lambda s, d=dimension, lo=size, a=arrangement: (
                            math.ceil(getattr(s, d) / lo), dataclasses.replace(s, **{d: lo}), a)))
    return methods


# COMPONENT DECOMPOSITION
# Kipps, chapter 4: an array is a cell of the release, or a method expands it into parts that are mapped in
# turn. Parts of one specification share one implementation, and a filter keeps the acceptable ones.

class Mapper:
    def __init__(self, shapes, methods, margin):
        self.shapes = shapes
        self.methods = methods
        self.margin = margin
        self.memo = {}

    def leaf(self, spec, name):
        cell = self.shapes[name]
        unused = []
        if cell["words"] > spec.words:
            unused.append(f"{spec.words} of {cell['words']} words")
        if cell["bits"] > spec.bits:
            unused.append(f"{spec.bits} of {cell['bits']} bits")
        text = name + (f" ({', '.join(unused)} used)" if unused else "")
        return Impl(spec, text, cell["area"], 0, collections.Counter({name: 1}))

    def expand(self, spec):
        if spec in self.memo:
            return self.memo[spec]
        impls = [self.leaf(spec, name) for name, cell in self.shapes.items()
                 if (cell["words"], cell["bits"], cell["ports"]) == (spec.words, spec.bits, spec.ports)]
        for method in self.methods:
            if method.ports != spec.ports or not method.accepts(spec):
                continue
            body = method.expand(spec)
            if isinstance(body, str):
                impls.append(self.leaf(spec, body))
                continue
            # Identical parts of one netlist take one implementation.
            count, part, arrangement = body
            for sub in self.expand(part):
                macros = collections.Counter({name: number * count for name, number in sub.macros.items()})
                levels = sub.levels + (1 if arrangement == "banked" else 0)
                impls.append(Impl(spec, f"{count} x [{sub.text}] {arrangement}", sub.area * count, levels, macros))
        self.memo[spec] = self.select(impls)
        return self.memo[spec]

    def select(self, impls):
        # Those within the margin of the smallest outline, then the fewest select levels on the read path,
        # then the fewest macros.
        if not impls:
            return []
        smallest = min(impl.area for impl in impls)
        kept = [impl for impl in impls if impl.area <= smallest * (1 + self.margin)]
        kept.sort(key=lambda impl: (impl.levels, impl.count, impl.area, impl.text))
        unique = {}
        for impl in kept:
            unique.setdefault(impl.text, impl)
        return list(unique.values())


# RTL CHECK

def netlist_macros(path, top, offered):
    modules = release.netlist_modules([path])
    if top not in modules:
        raise ValueError(f"{path} has no module {top}")
    found = collections.Counter()
    stack = [(top, 1)]
    while stack:
        module, copies = stack.pop()
        for master, _ in modules[module]:
            if master in modules:
                stack.append((master, copies))
            elif master.startswith(("fakeram", "fakeregfile")) or master in offered:
                found[master] += copies
    return found


def main():
    parser = argparse.ArgumentParser(description="Map the logical arrays onto the release's memory shapes.")
    parser.add_argument("--platform", required=True, help="release copy of the kit")
    parser.add_argument("--arrays", required=True, help="logical arrays and release data (TOML)")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--withdraw", action="append", default=[], help="treat this shape as withdrawn too")
    parser.add_argument("--netlist", help="synthesized netlist whose macros must match the mapping")
    parser.add_argument("--top", default="lorikeet_cca")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    with open(args.arrays, "rb") as handle:
        data = tomllib.load(handle)
    withdrawn = set(data["release"]["withdrawn"]) | set(args.withdraw)
    shapes = {name: shape for name, shape in release.memory_shapes(args.platform).items() if name not in withdrawn}
    if not shapes:
        sys.exit(f"memory map: {args.platform} offers no memory shape")
    present = sorted(withdrawn & set(release.memory_shapes(args.platform)) - set(args.withdraw))
    if present:
        sys.exit(f"memory map: the release copy still offers withdrawn {', '.join(present)}")

    methods = acquire_methods(shapes)
    mapper = Mapper(shapes, methods, data["selection"]["area_margin"])

    # MAP EACH ARRAY
    faults = []
    rows = []
    total = collections.Counter()
    for array in data["array"]:
        spec = Spec(array["words"], array["bits"], array["ports"])
        copies = array.get("per_lane", 0) * args.lanes + array.get("shared", 0)
        impls = mapper.expand(spec)
        if not impls:
            faults.append(f"the release has no shape for {array['name']} {spec}")
            continue
        best = impls[0]
        for name, number in best.macros.items():
            total[name] += number * copies
        rows.append({
            "array": array["name"], "words": spec.words, "bits": spec.bits, "ports": spec.ports,
            "read_latency": array["read_latency"], "copies": copies, "implementation": best.text,
            "shapes": dict(best.macros), "macros": best.count * copies, "select_levels": best.levels,
            "area_um2": round(best.area * copies, 1),
            "alternatives": [{"implementation": impl.text, "area_um2": impl.area, "select_levels": impl.levels}
                             for impl in impls[1:4]],
        })

    # TABLE
    print(f"{'array':<17} {'words x bits':>12} {'ports':<5} {'copies':>6}  {'macros':>6}  implementation")
    for row in rows:
        print(f"{row['array']:<17} {row['words']:>5} x {row['bits']:<4} {row['ports']:<5} {row['copies']:>6}"
              f"  {row['macros']:>6}  {row['implementation']}")
    print(f"total {sum(total.values())} macros at LANES = {args.lanes}: "
          + ", ".join(f"{number} {name}" for name, number in sorted(total.items())))
    print(f"{len(methods)} methods acquired from {len(shapes)} shapes of the release")

    # RTL CHECK
    found = None
    if args.netlist:
        try:
            found = netlist_macros(args.netlist, args.top, shapes)
        except (OSError, ValueError) as error:
            faults.append(f"cannot count the netlist's macros: {error}")
        else:
            for name in sorted(set(found) | set(total)):
                if name not in shapes:
                    faults.append(f"the netlist uses {found[name]} {name}, which the release does not offer")
                elif found[name] != total[name]:
                    faults.append(f"the netlist has {found[name]} {name}, the mapping {total[name]}")
            if not faults:
                print(f"netlist {args.netlist} instantiates exactly these shapes and counts")

    with open(args.json, "w") as handle:
        json.dump({
            "lanes": args.lanes,
            "release": sorted(shapes),
            "withdrawn": sorted(withdrawn),
            "arrays": rows,
            "total": dict(total),
            "total_macros": sum(total.values()),
            "netlist": args.netlist,
            "netlist_macros": dict(found) if found is not None else None,
            "methods": [method.as_dict() for method in methods],
            "faults": faults,
        }, handle, indent=2)
    for fault in faults:
        print(f"memory map: {fault}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
