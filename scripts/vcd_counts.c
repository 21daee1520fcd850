// ----------------------------------------------------------------------
// vcd_counts.c
// Toggle and state-time counts of every VCD signal
// ----------------------------------------------------------------------

#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

// Usage: vcd_counts VCD BEGIN END, in the VCD's time unit. One line for
// each bit: id code, bit offset from the most significant, time at 1,
// time at X or Z, and 0/1 transitions between BEGIN and END.

typedef struct {
  uint64_t key;
  long     first;
  int      width;
  char     code[24];
} Variable;

static Variable *table;
static size_t    table_size;
static long      slot_count;
typedef struct {
  int64_t since, high, unknown, toggles;
  char    value;
} Bit;

static Bit      *bits;
static int64_t   now;

static void fail(const char *message, const char *line) {
  printf("FAIL vcd_counts: %s%s%s\n", message, line ? ": " : "", line ? line : "");
  exit(1);
}

static uint64_t code_key(const char *code, size_t length) {
  uint64_t key = 1469598103934665603ull;
  for (size_t index = 0; index < length; index++)
    key = (key ^ (unsigned char)code[index]) * 1099511628211ull;
  return key | 1;
}

// Codes of up to four characters are looked up directly, as numbers
static int32_t *direct;
#define DIRECT_SIZE (95L * 95 * 95 * 95)

static long code_number(const char *code, size_t length) {
  long number = 0;
  if (length > 4)
    return -1;
  for (size_t index = length; index-- > 0;) {
    if (code[index] < 33 || code[index] > 126)
      return -1;
    number = number * 95 + (code[index] - 32);
  }
  return number;
}

static Variable *find(const char *code, size_t length, int insert) {
  long number = code_number(code, length);
  if (!insert && number >= 0 && direct[number] > 0)
    return &table[direct[number] - 1];
  uint64_t key = code_key(code, length);
  size_t index = key & (table_size - 1);
  while (table[index].key) {
    if (table[index].key == key && strlen(table[index].code) == length
        && !memcmp(table[index].code, code, length))
      return &table[index];
    index = (index + 1) & (table_size - 1);
  }
  if (!insert)
    return NULL;
  if (length >= sizeof table[index].code)
    fail("id code too long", code);
  table[index].key = key;
  memcpy(table[index].code, code, length);
  table[index].code[length] = 0;
  if (number >= 0)
    direct[number] = (int32_t)index + 1;
  return &table[index];
}

static void change(long slot, char next) {
  Bit *bit = &bits[slot];
  char last = bit->value;
  if (last == next)
    return;
  if (last == '1')
    bit->high += now - bit->since;
  else if (last != '0')
    bit->unknown += now - bit->since;
  if ((last == '0' || last == '1') && (next == '0' || next == '1'))
    bit->toggles++;
  bit->value = next;
  bit->since = now;
}

int main(int argc, char **argv) {
  if (argc != 4)
    fail("usage: vcd_counts VCD BEGIN END", NULL);
  FILE *vcd = fopen(argv[1], "r");
  if (!vcd)
    fail("cannot open", argv[1]);
  int64_t begin = atoll(argv[2]);
  int64_t end = atoll(argv[3]);

  table_size = 1 << 24;
  table = calloc(table_size, sizeof *table);
  direct = calloc(DIRECT_SIZE, sizeof *direct);
  size_t capacity = 1 << 20;
  char *line = malloc(capacity);

  // Header
  long variables = 0;
  int defined = 0;
  while (fgets(line, capacity, vcd)) {
    if (!strncmp(line, "$var", 4)) {
      char kind[64], code[64], name[4096];
      int width;
      if (sscanf(line, "$var %63s %d %63s %4095s", kind, &width, code, name) != 4 || width < 1)
        fail("unparsed VCD line", line);
      Variable *variable = find(code, strlen(code), 1);
      if (!variable->width) {
        variable->width = width;
        variable->first = slot_count;
        slot_count += width;
      }
      if ((size_t)++variables * 2 > table_size)
        fail("too many variables", NULL);
    } else if (!strncmp(line, "$enddefinitions", 15)) {
      defined = 1;
      break;
    }
  }
  if (!defined)
    fail("no end of definitions in", argv[1]);

  bits = calloc(slot_count, sizeof *bits);
  for (long slot = 0; slot < slot_count; slot++) {
    bits[slot].value = 'x';
    bits[slot].since = begin;
  }
  now = begin;

  // Value changes
  while (fgets(line, capacity, vcd)) {
    size_t length = strlen(line);
    while (length && (line[length - 1] == '\n' || line[length - 1] == '\r' || line[length - 1] == ' '))
      line[--length] = 0;
    if (!length || line[0] == '$')
      continue;
    char head = line[0];
    if (head == '#') {
      now = atoll(line + 1);
      if (now < begin)
        fail("change before the window", line);
      if (now > end)
        break;
    } else if (head == '0' || head == '1' || head == 'x' || head == 'X' || head == 'z' || head == 'Z') {
      Variable *variable = find(line + 1, length - 1, 0);
      if (!variable)
        fail("unknown id code", line);
      change(variable->first, head == '0' || head == '1' ? head : 'x');
    } else if (head == 'b' || head == 'B') {
      char *space = strchr(line, ' ');
      if (!space)
        fail("unparsed VCD line", line);
      Variable *variable = find(space + 1, strlen(space + 1), 0);
      if (!variable)
        fail("unknown id code", line);
      int bits = (int)(space - line - 1);
      int width = variable->width;
      for (int offset = 0; offset < width; offset++) {
        int index = bits - width + offset;
        char bit;
        if (index >= 0)
          bit = line[1 + index];
        else
          bit = (line[1] == 'x' || line[1] == 'X' || line[1] == 'z' || line[1] == 'Z') ? line[1] : '0';
        change(variable->first + offset, bit == '0' || bit == '1' ? bit : 'x');
      }
    } else {
      fail("unparsed VCD line", line);
    }
  }
  if (ferror(vcd))
    fail("read error in", argv[1]);

  // Close at the window end
  now = end;
  for (long slot = 0; slot < slot_count; slot++)
    change(slot, 'e');

  for (size_t index = 0; index < table_size; index++) {
    Variable *variable = &table[index];
    if (!variable->key)
      continue;
    for (int offset = 0; offset < variable->width; offset++) {
      long slot = variable->first + offset;
      printf("%s %d %lld %lld %lld\n", variable->code, offset, (long long)bits[slot].high,
             (long long)bits[slot].unknown, (long long)bits[slot].toggles);
    }
  }
  return 0;
}
