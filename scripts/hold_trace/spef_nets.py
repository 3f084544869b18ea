"""Total capacitance (fF), coupling share and summed resistance (ohm) of named nets in SPEF files."""
import sys

def nets_of(path, wanted):
    names, found, net, mode = {}, {}, None, None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                mode = "map"; continue
            if mode == "map":
                if line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2:
                    key, name = line.split(); names[key] = name.replace("\\", ""); continue
                if line.strip() == "":
                    continue
                mode = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key).replace("\\", "")
                net = name if name in wanted else None
                if net: found[net] = {"total": float(total) * 1000, "cc": 0.0, "r": 0.0, "section": None}
                continue
            if net is None:
                continue
            word = line.strip()
            if word in ("*CONN", "*CAP", "*RES"):
                found[net]["section"] = word; continue
            if word == "*END":
                net = None; continue
            parts = word.split()
            if found[net]["section"] == "*CAP" and len(parts) == 4:
                found[net]["cc"] += float(parts[3]) * 1000
            elif found[net]["section"] == "*RES" and len(parts) == 4:
                found[net]["r"] += float(parts[3])
    return found

wanted = sys.argv[1].split(",")
for path in sys.argv[2:]:
    print(path)
    result = nets_of(path, set(wanted))
    for name in wanted:
        if name in result:
            r = result[name]
            print(f"  {name:32s} C {r['total']:7.3f} fF (coupling {r['cc']:6.3f})  R {r['r']:8.1f} ohm")
        else:
            print(f"  {name:32s} not found")
