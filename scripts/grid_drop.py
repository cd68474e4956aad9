import sys
import tomllib

# the supply sources of the sign-off configuration, one file a net, as the router's drop analysis reads them
config, out_dir, volts = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(config, "rb") as text:
    sources = tomllib.load(text)["power"]["sources"]
for net, points in sources.items():
    with open(f"{out_dir}/{net}.vsrc", "w") as out:
        for layer, x, y in points:
            out.write(f"{x}, {y}, 1.0, {volts if net == 'VDD' else 0.0}\n")
    print(f"{net}: {len(points)} sources")
