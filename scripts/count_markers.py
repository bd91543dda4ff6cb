"""Counts the markers of a KLayout report database by category; exits 1 on any marker, 2 if unreadable."""
import collections
import sys
import xml.etree.ElementTree as ElementTree

try:
    root = ElementTree.parse(sys.argv[1]).getroot()
    categories = [category.findtext("name") for category in root.find("categories")]
    items = root.find("items")
except (OSError, ElementTree.ParseError, TypeError, IndexError) as error:
    print(f"markers: CANNOT RUN, {error}")
    sys.exit(2)

if not categories or items is None:
    print(f"markers: CANNOT RUN, {sys.argv[1]} has no rule categories")
    sys.exit(2)

counts = collections.Counter(item.findtext("category").strip("'") for item in items)
for category, count in sorted(counts.items()):
    print(f"{category:24s} {count}")
total = sum(counts.values())
print(f"markers: {'FAIL' if total else 'PASS'}, {total} in {len(categories)} rules of {sys.argv[1]}")
sys.exit(1 if total else 0)
