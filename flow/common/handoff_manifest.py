import argparse
import hashlib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--entry", nargs=5, action="append", required=True,
                    metavar=("FILE", "SOURCE", "RULE", "SCRIPT", "INPUTS"))
arguments = parser.parse_args()

# the folder holds exactly the listed files
listed = [entry[0] for entry in arguments.entry]
present = [name for name in os.listdir(arguments.folder) if name != "MANIFEST.tsv"]
missing = sorted(set(listed) - set(present))
unlisted = sorted(set(present) - set(listed))
if missing or unlisted:
    sys.exit(f"manifest of {arguments.folder}: missing {missing}, not listed {unlisted}")

print("file\tbytes\tsha256\tsource\trule\tscript\tinputs")
for name, source, rule, script, inputs in arguments.entry:
    path = os.path.join(arguments.folder, name)
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    print("\t".join([name, str(os.path.getsize(path)), digest.hexdigest(), source, rule, script,
                     " ".join(inputs.split()) or "-"]))
