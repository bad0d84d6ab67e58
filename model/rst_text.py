import textwrap


def paragraph(text):
    return textwrap.fill(text, width=118, break_on_hyphens=False)


def table(rows):
    widths = [max(len(row[c]) for row in rows) for c in range(len(rows[0]))]
    rule = ' '.join('=' * w for w in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append(' '.join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines
