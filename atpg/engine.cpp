// Stuck-at fault simulation and SAT-based test generation over one capture frame
#include <cadical.hpp>

#include <algorithm>
#include <atomic>
#include <chrono>
#include <iomanip>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <iostream>
#include <map>
#include <memory>
#include <mutex>
#include <random>
#include <sstream>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

using std::string;
using std::vector;
typedef uint64_t word;

enum Op { SRC, C0, C1, BUF, INV, AND, OR, XOR, NAND, NOR, XNOR };
enum Role { FREE, FIXED0, FIXED1, UNKNOWN };
enum Class { UNTRIED, DS, DT, PT, UD, AU, ND };
static const char *class_name[] = {"--", "DS", "DT", "PT", "UD", "AU", "ND"};

static std::chrono::steady_clock::time_point run_start = std::chrono::steady_clock::now();
static double since(std::chrono::steady_clock::time_point t) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - t).count();
}

static void die(const string &message) {
  std::cerr << "atpg engine: " << message << "\n";
  exit(2);
}

// MODEL
struct Flop {
  int state, next, data, clear, preset, enable;
  string port;
  int edge, chain, position, d_pin, si_pin;
  bool inverted;
};

struct Fault {
  int node, value;
  string kind;
  int se_group;
  Class cls = UNTRIED;
  int pattern = -1;
  string reason = "-";
  bool possible = false;
};

struct Model {
  vector<int> op, fanin_start, fanins, fanout_start, fanouts, order, level;
  int n = 0;
  vector<std::pair<int, string>> sources;  // node, kind
  vector<string> source_name;
  vector<Flop> flops;
  vector<std::pair<int, string>> outputs;
  vector<int> output_scan;
  vector<int> macro_inputs;
  vector<int> icg_test_pins;
  vector<Fault> faults;
  vector<vector<int>> se_groups;
  vector<int> chain_length;
  vector<string> chain_in;
  struct Vector {
    string clock;
    std::map<string, char> values;
  };
  vector<Vector> setup;
  char default_input = '0';
};

static Model read_model(const string &path) {
  std::ifstream in(path);
  if (!in) die("cannot read " + path);
  Model m;
  string word_;
  vector<vector<int>> fin;
  while (in >> word_) {
    if (word_ == "nodes") {
      in >> m.n;
      m.op.resize(m.n);
      fin.resize(m.n);
      for (int i = 0; i < m.n; i++) {
        int op, k;
        in >> op >> k;
        m.op[i] = op;
        fin[i].resize(k);
        for (int j = 0; j < k; j++) in >> fin[i][j];
      }
    } else if (word_ == "source") {
      int node;
      string kind, name;
      in >> node >> kind >> name;
      m.sources.push_back({node, kind});
      m.source_name.push_back(name);
    } else if (word_ == "flop") {
      Flop f;
      int inv;
      in >> f.state >> f.next >> f.data >> f.clear >> f.preset >> f.enable >> f.port >> f.edge >> f.chain >>
          f.position >> inv >> f.d_pin >> f.si_pin;
      f.inverted = inv;
      m.flops.push_back(f);
    } else if (word_ == "output") {
      int node, scan;
      string name;
      in >> node >> name >> scan;
      m.outputs.push_back({node, name});
      m.output_scan.push_back(scan);
    } else if (word_ == "macro_input") {
      int node;
      in >> node;
      m.macro_inputs.push_back(node);
    } else if (word_ == "icg_test") {
      int node;
      in >> node;
      m.icg_test_pins.push_back(node);
    } else if (word_ == "fault") {
      Fault f;
      in >> f.node >> f.value >> f.kind >> f.se_group;
      m.faults.push_back(f);
    } else if (word_ == "se_group") {
      int k;
      in >> k;
      vector<int> g(k);
      for (auto &x : g) in >> x;
      m.se_groups.push_back(g);
    } else if (word_ == "chain") {
      int index, length;
      string port;
      in >> index >> length >> port;
      if ((int)m.chain_length.size() <= index) m.chain_length.resize(index + 1), m.chain_in.resize(index + 1);
      m.chain_length[index] = length;
      m.chain_in[index] = port;
    } else if (word_ == "vector") {
      Model::Vector v;
      int k;
      in >> v.clock >> k;
      for (int j = 0; j < k; j++) {
        string pair;
        in >> pair;
        auto eq = pair.find('=');
        if (eq == string::npos) die("bad vector entry " + pair);
        v.values[pair.substr(0, eq)] = pair[eq + 1];
      }
      m.setup.push_back(v);
    } else if (word_ == "default_input") {
      in >> m.default_input;
    } else {
      die("unparsed model line at '" + word_ + "'");
    }
  }
  // fan-in and fan-out lists, and an order with every node after its fan-ins
  m.fanin_start.assign(m.n + 1, 0);
  for (int i = 0; i < m.n; i++) m.fanin_start[i + 1] = m.fanin_start[i] + fin[i].size();
  m.fanins.resize(m.fanin_start[m.n]);
  vector<int> outdeg(m.n, 0);
  for (int i = 0; i < m.n; i++)
    for (size_t j = 0; j < fin[i].size(); j++) {
      int f = fin[i][j];
      if (f < 0 || f >= m.n) die("fan-in out of range");
      m.fanins[m.fanin_start[i] + j] = f;
      outdeg[f]++;
    }
  m.fanout_start.assign(m.n + 1, 0);
  for (int i = 0; i < m.n; i++) m.fanout_start[i + 1] = m.fanout_start[i] + outdeg[i];
  m.fanouts.resize(m.fanout_start[m.n]);
  vector<int> fill(m.fanout_start.begin(), m.fanout_start.end() - 1);
  for (int i = 0; i < m.n; i++)
    for (int j = m.fanin_start[i]; j < m.fanin_start[i + 1]; j++) m.fanouts[fill[m.fanins[j]]++] = i;
  vector<int> pending(m.n);
  m.level.assign(m.n, 0);
  vector<int> ready;
  for (int i = 0; i < m.n; i++) {
    pending[i] = m.fanin_start[i + 1] - m.fanin_start[i];
    if (!pending[i]) ready.push_back(i);
  }
  std::reverse(ready.begin(), ready.end());
  while (!ready.empty()) {
    int i = ready.back();
    ready.pop_back();
    m.order.push_back(i);
    for (int j = m.fanout_start[i]; j < m.fanout_start[i + 1]; j++) {
      int o = m.fanouts[j];
      m.level[o] = std::max(m.level[o], m.level[i] + 1);
      if (--pending[o] == 0) ready.push_back(o);
    }
  }
  if ((int)m.order.size() != m.n) die("the gate graph has a combinational loop");
  return m;
}

// THREE-VALUED EVALUATION: h = known 1, l = known 0, neither = unknown
struct Values {
  vector<word> h, l;
  explicit Values(int n = 0) : h(n, 0), l(n, 0) {}
};

static inline void eval_node(const Model &m, int i, const word *H, const word *L, word &oh, word &ol) {
  int s = m.fanin_start[i], e = m.fanin_start[i + 1];
  switch (m.op[i]) {
    case C0: oh = 0; ol = ~0ULL; return;
    case C1: oh = ~0ULL; ol = 0; return;
    case BUF: oh = H[m.fanins[s]]; ol = L[m.fanins[s]]; return;
    case INV: oh = L[m.fanins[s]]; ol = H[m.fanins[s]]; return;
    case AND: case NAND: {
      word a = ~0ULL, b = 0;
      for (int j = s; j < e; j++) { a &= H[m.fanins[j]]; b |= L[m.fanins[j]]; }
      if (m.op[i] == AND) { oh = a; ol = b; } else { oh = b; ol = a; }
      return;
    }
    case OR: case NOR: {
      word a = 0, b = ~0ULL;
      for (int j = s; j < e; j++) { a |= H[m.fanins[j]]; b &= L[m.fanins[j]]; }
      if (m.op[i] == OR) { oh = a; ol = b; } else { oh = b; ol = a; }
      return;
    }
    case XOR: case XNOR: {
      word a = 0, b = ~0ULL;  // start from known 0
      for (int j = s; j < e; j++) {
        word ch = H[m.fanins[j]], cl = L[m.fanins[j]];
        word nh = (a & cl) | (b & ch), nl = (a & ch) | (b & cl);
        a = nh; b = nl;
      }
      if (m.op[i] == XOR) { oh = a; ol = b; } else { oh = b; ol = a; }
      return;
    }
    default: oh = H[i]; ol = L[i]; return;  // sources keep their values
  }
}

static void simulate(const Model &m, Values &v) {
  for (int i : m.order)
    if (m.op[i] != SRC) eval_node(m, i, v.h.data(), v.l.data(), v.h[i], v.l[i]);
}

// SETTINGS OF A RUN
struct Settings {
  string mode = "wrapped";   // wrapped, nowrap
  bool observe_macro_inputs = false, macro_bypass = false, icg_on_scan_en = false, tap_in_chain = false;
  int threads = 6, random_blocks = 32, conflicts = 10000, first_conflicts = 1000, ud_conflicts = 50000, seed = 1,
      batch = 192;
  int max_patterns = 100000;
};

struct Frame {
  vector<Role> role;            // per node, for sources
  vector<int> observe;          // observed nodes
  vector<char> observed;        // per node
  vector<int> free_sources;     // nodes a pattern sets
};

static int source_index(const Model &m, const string &name) {
  for (size_t i = 0; i < m.sources.size(); i++)
    if (m.source_name[i] == name) return i;
  return -1;
}

// test set-up: the TAP entry, from power-up, with every flop unknown
static vector<int> run_setup(const Model &m, const Settings &s, vector<std::pair<int, int>> &tap_state) {
  Values v(m.n);
  for (int i = 0; i < m.n; i++) { v.h[i] = 0; v.l[i] = 0; }
  vector<int> port_node;
  auto apply = [&](const Model::Vector &vec) {
    for (size_t i = 0; i < m.sources.size(); i++) {
      const string &kind = m.sources[i].second;
      if (kind.rfind("pi_", 0) != 0) continue;
      int node = m.sources[i].first;
      char c = s.mode == "nowrap" && (kind == "pi_data") ? 'N' : m.default_input;
      auto it = vec.values.find(m.source_name[i]);
      if (it != vec.values.end()) c = it->second;
      v.h[node] = c == '1' ? 1 : 0;
      v.l[node] = c == '0' ? 1 : 0;
    }
  };
  auto async = [&]() {
    for (auto &f : m.flops) {
      bool clr = f.clear >= 0 && (v.h[f.clear] & 1), pre = f.preset >= 0 && (v.h[f.preset] & 1);
      bool unk = (f.clear >= 0 && !((v.h[f.clear] | v.l[f.clear]) & 1)) ||
                 (f.preset >= 0 && !((v.h[f.preset] | v.l[f.preset]) & 1));
      if (clr) { v.h[f.state] = 0; v.l[f.state] = 1; }
      else if (pre) { v.h[f.state] = 1; v.l[f.state] = 0; }
      else if (unk) { v.h[f.state] = 0; v.l[f.state] = 0; }
    }
  };
  auto edge = [&](const string &port, int polarity) {
    vector<std::pair<word, word>> next;
    vector<int> which;
    for (size_t k = 0; k < m.flops.size(); k++) {
      auto &f = m.flops[k];
      if (f.port != port || f.edge != polarity) continue;
      which.push_back(k);
      word h = v.h[f.data], l = v.l[f.data];
      if (f.enable >= 0) {
        word eh = v.h[f.enable] & 1, el = v.l[f.enable] & 1;
        word sh = v.h[f.state], sl = v.l[f.state];
        if (el) { h = sh; l = sl; }
        else if (!eh) { h = h & sh; l = l & sl; }
      }
      next.push_back({h, l});
    }
    for (size_t j = 0; j < which.size(); j++) {
      v.h[m.flops[which[j]].state] = next[j].first;
      v.l[m.flops[which[j]].state] = next[j].second;
    }
  };
  for (auto &vec : m.setup) {
    apply(vec);
    simulate(m, v);
    async();
    simulate(m, v);
    if (vec.clock != "-") {
      edge(vec.clock, 0);
      simulate(m, v);
      async();
      simulate(m, v);
      edge(vec.clock, 1);
      simulate(m, v);
      async();
      simulate(m, v);
    }
  }
  vector<int> known;
  for (size_t k = 0; k < m.flops.size(); k++) {
    auto &f = m.flops[k];
    int value = (v.h[f.state] & 1) ? 1 : (v.l[f.state] & 1) ? 0 : -1;
    tap_state.push_back({(int)k, value});
  }
  return known;
}

static Frame make_frame(const Model &m, const Settings &s, const vector<std::pair<int, int>> &held, bool ud,
                        bool shift = false) {
  Frame fr;
  fr.role.assign(m.n, FREE);
  fr.observed.assign(m.n, 0);
  for (size_t i = 0; i < m.sources.size(); i++) {
    int node = m.sources[i].first;
    const string &kind = m.sources[i].second;
    const string &name = m.source_name[i];
    Role r = UNKNOWN;
    if (ud) {
      r = FREE;
    } else if (kind == "pi_data") {
      r = s.mode == "wrapped" ? (shift ? FIXED0 : FREE) : UNKNOWN;
    } else if (kind == "pi_reset") {
      r = s.mode == "wrapped" && !shift ? FREE : FIXED1;
    } else if (kind == "pi_scan_en") {
      r = shift ? FIXED1 : FIXED0;
    } else if (kind == "pi_tap") {
      r = name == "trst_n" ? FIXED1 : FIXED0;
    } else if (kind == "pi_clock") {
      r = name == "tck" ? FIXED0 : UNKNOWN;
    } else if (kind == "macro_out") {
      r = s.macro_bypass ? FREE : UNKNOWN;
    } else {
      r = UNKNOWN;
    }
    fr.role[node] = r;
  }
  for (size_t k = 0; k < m.flops.size(); k++) {
    auto &f = m.flops[k];
    if (ud || f.chain >= 0 || (s.tap_in_chain && f.port == "tck")) {
      fr.role[f.state] = FREE;
    } else {
      int value = held[k].second;
      fr.role[f.state] = value == 1 ? FIXED1 : value == 0 ? FIXED0 : UNKNOWN;
    }
  }
  if (!ud && s.icg_on_scan_en)
    for (int node : m.icg_test_pins) fr.role[node] = FIXED0;  // stands in for scan_en low in capture
  auto mark = [&](int node) {
    if (!fr.observed[node]) { fr.observed[node] = 1; fr.observe.push_back(node); }
  };
  for (size_t k = 0; k < m.flops.size(); k++) {
    auto &f = m.flops[k];
    if (ud || f.chain >= 0 || (s.tap_in_chain && f.port == "tck")) mark(f.next);
  }
  for (size_t j = 0; j < m.outputs.size(); j++)
    if (ud || s.mode == "wrapped" || m.output_scan[j]) mark(m.outputs[j].first);
  if (ud || s.observe_macro_inputs)
    for (int node : m.macro_inputs) mark(node);
  for (int i = 0; i < m.n; i++)
    if (m.op[i] == SRC && fr.role[i] == FREE) fr.free_sources.push_back(i);
  return fr;
}

static void set_sources(const Model &m, const Frame &fr, Values &v) {
  for (int i = 0; i < m.n; i++) {
    if (m.op[i] != SRC || fr.role[i] == FREE) continue;
    if (fr.role[i] == FIXED0) { v.h[i] = 0; v.l[i] = ~0ULL; }
    else if (fr.role[i] == FIXED1) { v.h[i] = ~0ULL; v.l[i] = 0; }
    else { v.h[i] = 0; v.l[i] = 0; }
  }
}

static void simulate_frame(const Model &m, const Frame &fr, Values &v) {
  for (int i : m.order) {
    if (m.op[i] == SRC) continue;
    if (fr.role[i] == FIXED0) { v.h[i] = 0; v.l[i] = ~0ULL; continue; }
    eval_node(m, i, v.h.data(), v.l.data(), v.h[i], v.l[i]);
  }
}

// STRUCTURAL BOUNDS: whether a node can ever be known 0 or 1, and whether a difference there can
// reach an observed node through side inputs that can be known non-controlling
struct Bounds {
  vector<char> can0, can1, reach;
};

static Bounds bounds(const Model &m, const Frame &fr) {
  Bounds b;
  b.can0.assign(m.n, 0);
  b.can1.assign(m.n, 0);
  b.reach.assign(m.n, 0);
  for (int i : m.order) {
    int s = m.fanin_start[i], e = m.fanin_start[i + 1];
    char c0 = 0, c1 = 0;
    if (m.op[i] == SRC) {
      Role r = fr.role[i];
      c0 = r == FREE || r == FIXED0;
      c1 = r == FREE || r == FIXED1;
    } else if (fr.role[i] == FIXED0 || m.op[i] == C0) {
      c0 = 1;
    } else if (m.op[i] == C1) {
      c1 = 1;
    } else if (m.op[i] == BUF || m.op[i] == INV) {
      c0 = b.can0[m.fanins[s]];
      c1 = b.can1[m.fanins[s]];
      if (m.op[i] == INV) std::swap(c0, c1);
    } else if (m.op[i] == AND || m.op[i] == NAND || m.op[i] == OR || m.op[i] == NOR) {
      bool conj = m.op[i] == AND || m.op[i] == NAND;
      char all = 1, any = 0;
      for (int j = s; j < e; j++) {
        int f = m.fanins[j];
        all &= conj ? b.can1[f] : b.can0[f];
        any |= conj ? b.can0[f] : b.can1[f];
      }
      if (conj) { c1 = all; c0 = any; } else { c0 = all; c1 = any; }
      if (m.op[i] == NAND || m.op[i] == NOR) std::swap(c0, c1);
    } else {
      char all = 1;
      for (int j = s; j < e; j++) all &= b.can0[m.fanins[j]] | b.can1[m.fanins[j]];
      c0 = c1 = all;
    }
    b.can0[i] = c0;
    b.can1[i] = c1;
  }
  for (auto it = m.order.rbegin(); it != m.order.rend(); ++it) {
    int i = *it;
    if (fr.observed[i]) { b.reach[i] = 1; continue; }
    char r = 0;
    for (int j = m.fanout_start[i]; j < m.fanout_start[i + 1] && !r; j++) {
      int g = m.fanouts[j];
      if (!b.reach[g] || (fr.role[g] == FIXED0 && m.op[g] != SRC)) continue;
      int s = m.fanin_start[g], e = m.fanin_start[g + 1];
      bool skipped = false, ok = true;
      for (int k = s; k < e && ok; k++) {
        int f = m.fanins[k];
        if (f == i && !skipped) { skipped = true; continue; }
        switch (m.op[g]) {
          case AND: case NAND: ok = b.can1[f]; break;
          case OR: case NOR: ok = b.can0[f]; break;
          case XOR: case XNOR: ok = b.can0[f] || b.can1[f]; break;
          default: break;
        }
      }
      r = ok;
    }
    b.reach[i] = r;
  }
  return b;
}

// nodes with any path to an observed node, side inputs not considered
static vector<char> has_path(const Model &m, const Frame &fr) {
  vector<char> path(m.n, 0);
  for (auto it = m.order.rbegin(); it != m.order.rend(); ++it) {
    int i = *it;
    char r = fr.observed[i];
    for (int j = m.fanout_start[i]; j < m.fanout_start[i + 1] && !r; j++) {
      int g = m.fanouts[j];
      r = path[g] && !(fr.role[g] == FIXED0 && m.op[g] != SRC);
    }
    path[i] = r;
  }
  return path;
}

// PATTERNS: one value of every free source, 0, 1 or 2 (not set)
typedef vector<signed char> Cube;

struct FaultSim {
  const Model &m;
  const Frame &fr;
  vector<word> fh, fl;
  vector<int> stamp, touched;
  int epoch = 0;
  vector<vector<int>> bucket;
  FaultSim(const Model &m_, const Frame &fr_) : m(m_), fr(fr_), fh(m_.n), fl(m_.n), stamp(m_.n, 0) {
    int top = 0;
    for (int x : m.level) top = std::max(top, x);
    bucket.resize(top + 2);
  }
  // bits where the fault is detected and where it may be detected at an unknown
  void run(const Values &g, int node, int value, word mask, word &detected, word &possible) {
    detected = possible = 0;
    word h = value ? ~0ULL : 0, l = value ? 0 : ~0ULL;
    if (((h ^ g.h[node]) & mask) == 0 && ((l ^ g.l[node]) & mask) == 0) return;
    epoch++;
    touched.clear();
    auto set = [&](int i, word a, word b) {
      stamp[i] = epoch; fh[i] = a; fl[i] = b; touched.push_back(i);
    };
    set(node, h, l);
    int low = m.level[node], high = low;
    auto push_fanouts = [&](int i) {
      for (int j = m.fanout_start[i]; j < m.fanout_start[i + 1]; j++) {
        int o = m.fanouts[j];
        if (stamp[o] == -epoch || stamp[o] == epoch) continue;
        stamp[o] = -epoch;
        bucket[m.level[o]].push_back(o);
        high = std::max(high, m.level[o]);
      }
    };
    auto observe = [&](int i) {
      if (!fr.observed[i]) return;
      word gh = g.h[i], gl = g.l[i], xh = fh[i], xl = fl[i];
      detected |= ((gh & xl) | (gl & xh)) & mask;
      possible |= (((gh | gl) & ~(xh | xl)) | ((xh | xl) & ~(gh | gl))) & mask;
    };
    observe(node);
    push_fanouts(node);
    for (int lv = low + 1; lv <= high; lv++) {
      auto &b = bucket[lv];
      for (size_t q = 0; q < b.size(); q++) {
        int i = b[q];
        if (fr.role[i] == FIXED0 && m.op[i] != SRC) { stamp[i] = 0; continue; }
        // evaluate with faulty values where they exist
        int s = m.fanin_start[i], e = m.fanin_start[i + 1];
        word oh, ol;
        word a, bb;
        auto in_h = [&](int f) { return stamp[f] == epoch ? fh[f] : g.h[f]; };
        auto in_l = [&](int f) { return stamp[f] == epoch ? fl[f] : g.l[f]; };
        switch (m.op[i]) {
          case BUF: oh = in_h(m.fanins[s]); ol = in_l(m.fanins[s]); break;
          case INV: oh = in_l(m.fanins[s]); ol = in_h(m.fanins[s]); break;
          case AND: case NAND:
            a = ~0ULL; bb = 0;
            for (int j = s; j < e; j++) { a &= in_h(m.fanins[j]); bb |= in_l(m.fanins[j]); }
            if (m.op[i] == AND) { oh = a; ol = bb; } else { oh = bb; ol = a; }
            break;
          case OR: case NOR:
            a = 0; bb = ~0ULL;
            for (int j = s; j < e; j++) { a |= in_h(m.fanins[j]); bb &= in_l(m.fanins[j]); }
            if (m.op[i] == OR) { oh = a; ol = bb; } else { oh = bb; ol = a; }
            break;
          case XOR: case XNOR:
            a = 0; bb = ~0ULL;
            for (int j = s; j < e; j++) {
              word ch = in_h(m.fanins[j]), cl = in_l(m.fanins[j]);
              word nh = (a & cl) | (bb & ch), nl = (a & ch) | (bb & cl);
              a = nh; bb = nl;
            }
            if (m.op[i] == XOR) { oh = a; ol = bb; } else { oh = bb; ol = a; }
            break;
          default: oh = g.h[i]; ol = g.l[i];
        }
        if (((oh ^ g.h[i]) & mask) == 0 && ((ol ^ g.l[i]) & mask) == 0) { stamp[i] = 0; continue; }
        set(i, oh, ol);
        observe(i);
        push_fanouts(i);
      }
      b.clear();
    }
  }
};

static void fill_values(const Model &m, const Frame &fr, const vector<Cube> &patterns, size_t first, size_t count,
                        const vector<int> &free_index, Values &v) {
  set_sources(m, fr, v);
  for (size_t k = 0; k < fr.free_sources.size(); k++) {
    int node = fr.free_sources[k];
    word h = 0, l = 0;
    for (size_t p = 0; p < count; p++) {
      signed char c = patterns[first + p][k];
      if (c == 1) h |= 1ULL << p;
      else if (c == 0) l |= 1ULL << p;
    }
    v.h[node] = h;
    v.l[node] = l;
  }
  (void)free_index;
  simulate_frame(m, fr, v);
}

// fault simulation of a set of patterns against the listed faults; first detecting pattern per fault
static void fault_simulate(const Model &m, const Frame &fr, const vector<Cube> &patterns, size_t first,
                           vector<int> &targets, vector<int> &detect_at, vector<char> &possible, int threads,
                           bool reverse_order = false) {
  size_t total = patterns.size() - first;
  vector<int> free_index;
  for (size_t start = 0; start < total; start += 64) {
    size_t count = std::min<size_t>(64, total - start);
    size_t block = reverse_order ? (total - start - count) : start;
    Values g(m.n);
    fill_values(m, fr, patterns, first + block, count, free_index, g);
    word mask = count == 64 ? ~0ULL : ((1ULL << count) - 1);
    std::atomic<size_t> next(0);
    vector<std::thread> pool;
    for (int t = 0; t < threads; t++)
      pool.emplace_back([&]() {
        FaultSim sim(m, fr);
        while (true) {
          size_t k = next.fetch_add(64);
          if (k >= targets.size()) break;
          for (size_t q = k; q < std::min(targets.size(), k + 64); q++) {
            int f = targets[q];
            if (detect_at[f] >= 0) continue;
            word d, p;
            sim.run(g, m.faults[f].node, m.faults[f].value, mask, d, p);
            if (d) {
              int bit = reverse_order ? 63 - __builtin_clzll(d) : __builtin_ctzll(d);
              detect_at[f] = first + block + bit;
            } else if (p) {
              possible[f] = 1;
            }
          }
        }
      });
    for (auto &th : pool) th.join();
    vector<int> left;
    for (int f : targets)
      if (detect_at[f] < 0) left.push_back(f);
    targets.swap(left);
    if (targets.empty()) break;
  }
}

// SAT ENCODING
struct Encoder {
  const Model &m;
  const Frame &fr;
  CaDiCaL::Solver solver;
  int vars = 0, truth;
  std::unordered_map<int, std::pair<int, int>> good, bad;  // node -> (h, l) literals
  Encoder(const Model &m_, const Frame &fr_) : m(m_), fr(fr_) {
    solver.configure("plain");
    solver.set("phase", 0);
    solver.set("quiet", 1);
    truth = ++vars;
    solver.add(truth);
    solver.add(0);
  }
  int fresh() { return ++vars; }
  void clause(std::initializer_list<int> lits) {
    for (int x : lits) solver.add(x);
    solver.add(0);
  }
  void clause(const vector<int> &lits) {
    for (int x : lits) solver.add(x);
    solver.add(0);
  }
  // rails h and l: each implies what the gate's inputs give (sound for the three-valued meaning)
  std::pair<int, int> gate(int i, const vector<std::pair<int, int>> &in) {
    int op = m.op[i];
    if (op == BUF) return in[0];
    if (op == INV) return {in[0].second, in[0].first};
    if (op == AND || op == NAND || op == OR || op == NOR) {
      int h = fresh(), l = fresh();
      bool conj = op == AND || op == NAND;
      // out_all: implies every input rail; out_any: implies some input rail
      int all = fresh(), any = fresh();
      for (auto &p : in) clause({-all, conj ? p.first : p.second});
      vector<int> c{-any};
      for (auto &p : in) c.push_back(conj ? p.second : p.first);
      clause(c);
      // AND: h = all(h), l = any(l); OR: h = any(h), l = all(l)
      int oh = conj ? all : any, ol = conj ? any : all;
      if (op == NAND || op == NOR) std::swap(oh, ol);
      clause({-h, oh});
      clause({-l, ol});
      return {h, l};
    }
    // XOR chain
    std::pair<int, int> acc = in[0];
    for (size_t k = 1; k < in.size(); k++) {
      auto b = in[k];
      int nh = fresh(), nl = fresh();
      int p = fresh(), q = fresh(), r = fresh(), t = fresh();
      clause({-p, acc.first}); clause({-p, b.second});
      clause({-q, acc.second}); clause({-q, b.first});
      clause({-nh, p, q});
      clause({-r, acc.first}); clause({-r, b.first});
      clause({-t, acc.second}); clause({-t, b.second});
      clause({-nl, r, t});
      acc = {nh, nl};
    }
    if (op == XNOR) return {acc.second, acc.first};
    return acc;
  }
  std::pair<int, int> source(int i) {
    if (m.op[i] == C0 || fr.role[i] == FIXED0) return {-truth, truth};
    if (m.op[i] == C1 || fr.role[i] == FIXED1) return {truth, -truth};
    if (fr.role[i] == UNKNOWN) return {-truth, -truth};
    int h = fresh(), l = fresh();
    clause({-h, -l});
    return {h, l};
  }
  std::pair<int, int> encode_good(int i) {
    auto it = good.find(i);
    if (it != good.end()) return it->second;
    // iterative post-order over the fan-in cone
    vector<std::pair<int, int>> stack{{i, 0}};
    while (!stack.empty()) {
      auto &top = stack.back();
      int node = top.first;
      if (good.count(node)) { stack.pop_back(); continue; }
      bool leaf = m.op[node] == SRC || m.op[node] == C0 || m.op[node] == C1 ||
                  (fr.role[node] == FIXED0 && m.op[node] != SRC);
      if (leaf) { good[node] = source(node); stack.pop_back(); continue; }
      int s = m.fanin_start[node], e = m.fanin_start[node + 1];
      bool ready = true;
      for (int j = s; j < e; j++)
        if (!good.count(m.fanins[j])) { ready = false; stack.push_back({m.fanins[j], 0}); }
      if (!ready) continue;
      vector<std::pair<int, int>> in;
      for (int j = s; j < e; j++) in.push_back(good[m.fanins[j]]);
      good[node] = gate(node, in);
      stack.pop_back();
    }
    return good[i];
  }
};

// one target: a cube, or proof that none exists under the frame, or no answer
struct Outcome {
  int status = 0;   // 10 found, 20 none, 0 undecided
  Cube cube;
  bool truncated = false;
  bool capped = false;   // the good cone passed the encoding cap before any search
  bool proved = false;   // no test even in the free frame (the untestable proof, taken early)
  double seconds = 0;
};

static bool nearest_first = false;

static void cone_of(const Model &m, const Frame &fr, int node, vector<int> &cone, vector<int> &obs) {
  vector<char> seen(m.n, 0);
  cone.clear();
  obs.clear();
  // breadth first for the nearest observed nodes, else depth first as the release runs were made
  vector<int> queue{node};
  seen[node] = 1;
  for (size_t head = 0; head < queue.size();) {
    int i;
    if (nearest_first) {
      i = queue[head++];
    } else {
      i = queue.back();
      queue.pop_back();
    }
    cone.push_back(i);
    if (fr.observed[i]) obs.push_back(i);
    for (int j = m.fanout_start[i]; j < m.fanout_start[i + 1]; j++) {
      int o = m.fanouts[j];
      if (!seen[o] && !(fr.role[o] == FIXED0 && m.op[o] != SRC)) { seen[o] = 1; queue.push_back(o); }
    }
  }
  std::sort(cone.begin(), cone.end(), [&](int a, int b) { return m.level[a] < m.level[b]; });
}

static Outcome generate(const Model &m, const Frame &fr, const vector<int> &free_position, int node, int value,
                        int conflicts, const Cube *fixed) {
  Outcome out;
  vector<int> cone, obs;
  cone_of(m, fr, node, cone, obs);
  if (obs.empty()) { out.status = 20; return out; }
  // a wide fan-out is searched through its nearest observed nodes only, so no proof comes of it
  if (!nearest_first)
    std::sort(obs.begin(), obs.end(), [&](int a, int b) { return m.level[a] < m.level[b] || (m.level[a] == m.level[b] && a < b); });
  bool truncated = obs.size() > 64;
  if (truncated) obs.resize(64);
  Encoder en(m, fr);
  en.encode_good(node);
  for (int o : obs) {
    en.encode_good(o);
    if (en.good.size() > 300000) { out.status = 0; out.capped = true; return out; }
  }
  {
    vector<int> keep;
    vector<char> needed(m.n, 0);
    vector<int> stack(obs.begin(), obs.end());
    for (int o : obs) needed[o] = 1;
    while (!stack.empty()) {
      int i = stack.back();
      stack.pop_back();
      for (int j = m.fanin_start[i]; j < m.fanin_start[i + 1]; j++) {
        int f = m.fanins[j];
        if (!needed[f]) { needed[f] = 1; stack.push_back(f); }
      }
    }
    for (int i : cone)
      if (needed[i]) keep.push_back(i);
    cone.swap(keep);
  }
  // faulty copy over the fan-out cone
  en.bad[node] = value ? std::make_pair(en.truth, -en.truth) : std::make_pair(-en.truth, en.truth);
  for (int i : cone) {
    if (i == node) continue;
    int s = m.fanin_start[i], e = m.fanin_start[i + 1];
    vector<std::pair<int, int>> in;
    for (int j = s; j < e; j++) {
      int f = m.fanins[j];
      auto it = en.bad.find(f);
      in.push_back(it != en.bad.end() ? it->second : en.encode_good(f));
    }
    en.bad[i] = en.gate(i, in);
  }
  // activation is implied by a difference at an observed node
  vector<int> any;
  for (int o : obs) {
    auto g = en.good[o], b = en.bad[o];
    int p = en.fresh(), q = en.fresh();
    en.clause({-p, g.first}); en.clause({-p, b.second});
    en.clause({-q, g.second}); en.clause({-q, b.first});
    any.push_back(p);
    any.push_back(q);
  }
  en.clause(any);
  if (fixed) {
    for (auto &kv : en.good) {
      int i = kv.first;
      if (m.op[i] != SRC || fr.role[i] != FREE) continue;
      signed char c = (*fixed)[free_position[i]];
      if (c == 1) en.solver.add(kv.second.first), en.solver.add(0);
      if (c == 0) en.solver.add(kv.second.second), en.solver.add(0);
    }
  }
  en.solver.limit("conflicts", conflicts);
  int r = en.solver.solve();
  out.status = (r == 20 && truncated) ? 0 : r;
  if (r == 10) {
    out.cube.assign(fr.free_sources.size(), 2);
    for (auto &kv : en.good) {
      int i = kv.first;
      if (m.op[i] != SRC || fr.role[i] != FREE) continue;
      int h = en.solver.val(kv.second.first) > 0, l = en.solver.val(kv.second.second) > 0;
      out.cube[free_position[i]] = h ? 1 : l ? 0 : 2;
    }
  }
  return out;
}

// two-valued proof over the free frame: any input that makes an observed node differ
static int prove_redundant(const Model &m, const Frame &fr, int node, int value, int conflicts) {
  vector<int> cone, obs;
  cone_of(m, fr, node, cone, obs);
  if (obs.empty()) return 20;
  if (!nearest_first)
    std::sort(obs.begin(), obs.end(), [&](int a, int b) { return m.level[a] < m.level[b] || (m.level[a] == m.level[b] && a < b); });
  bool truncated = obs.size() > 64;
  if (truncated) obs.resize(64);
  CaDiCaL::Solver solver;
  solver.configure("plain");
  solver.set("quiet", 1);
  int vars = 1;
  solver.add(1); solver.add(0);
  std::unordered_map<int, int> good, bad;
  auto add = [&](std::initializer_list<int> c) { for (int x : c) solver.add(x); solver.add(0); };
  std::function<int(int)> encode;
  auto gate2 = [&](int i, const vector<int> &in) -> int {
    int op = m.op[i];
    if (op == BUF) return in[0];
    if (op == INV) return -in[0];
    if (op == C0) return -1;
    if (op == C1) return 1;
    int o = ++vars;
    if (op == AND || op == NAND || op == OR || op == NOR) {
      bool conj = op == AND || op == NAND;
      int t = (op == AND || op == OR) ? o : -o;
      // t = AND(in) or OR(in)
      if (conj) {
        for (int x : in) add({-t, x});
        for (int x : in) solver.add(-x);
        solver.add(t); solver.add(0);
      } else {
        for (int x : in) add({t, -x});
        for (int x : in) solver.add(x);
        solver.add(-t); solver.add(0);
      }
      return o;
    }
    int acc = in[0];
    for (size_t k = 1; k < in.size(); k++) {
      int y = (k + 1 == in.size()) ? o : ++vars, b = in[k];
      add({-y, acc, b}); add({-y, -acc, -b}); add({y, -acc, b}); add({y, acc, -b});
      acc = y;
    }
    if (op == XNOR) return -o;
    return o;
  };
  encode = [&](int i) -> int {
    vector<int> stack{i};
    while (!stack.empty()) {
      int n = stack.back();
      if (good.count(n)) { stack.pop_back(); continue; }
      if (m.op[n] == SRC) { good[n] = ++vars; stack.pop_back(); continue; }
      if (m.op[n] == C0) { good[n] = -1; stack.pop_back(); continue; }
      if (m.op[n] == C1) { good[n] = 1; stack.pop_back(); continue; }
      int s = m.fanin_start[n], e = m.fanin_start[n + 1];
      bool ready = true;
      for (int j = s; j < e; j++)
        if (!good.count(m.fanins[j])) { ready = false; stack.push_back(m.fanins[j]); }
      if (!ready) continue;
      vector<int> in;
      for (int j = s; j < e; j++) in.push_back(good[m.fanins[j]]);
      good[n] = gate2(n, in);
      stack.pop_back();
    }
    return good[i];
  };
  for (int o : obs) {
    encode(o);
    if (good.size() > 300000) return 0;
  }
  bad[node] = value ? 1 : -1;
  vector<char> needed(m.n, 0);
  {
    vector<int> stack(obs.begin(), obs.end());
    for (int o : obs) needed[o] = 1;
    while (!stack.empty()) {
      int i = stack.back();
      stack.pop_back();
      for (int j = m.fanin_start[i]; j < m.fanin_start[i + 1]; j++) {
        int f = m.fanins[j];
        if (!needed[f]) { needed[f] = 1; stack.push_back(f); }
      }
    }
  }
  for (int i : cone) {
    if (i == node || !needed[i]) continue;
    int s = m.fanin_start[i], e = m.fanin_start[i + 1];
    vector<int> in;
    for (int j = s; j < e; j++) {
      int f = m.fanins[j];
      auto it = bad.find(f);
      in.push_back(it != bad.end() ? it->second : encode(f));
    }
    bad[i] = gate2(i, in);
  }
  vector<int> any;
  for (int o : obs) {
    int g = good[o], b = bad[o], d = ++vars;
    add({-d, g, b}); add({-d, -g, -b});
    any.push_back(d);
  }
  for (int x : any) solver.add(x);
  solver.add(0);
  solver.limit("conflicts", conflicts);
  int r = solver.solve();
  return (r == 20 && truncated) ? 0 : r;
}

// CHAIN TEST: a scan-enable fault that makes its flops capture their data inputs in shift is
// detected by the flush when one of them, the last of the group in its chain, takes a known value
// that differs from the known value shifted into it, early enough to reach scan-out within the
// flush. The faulty flops are simulated cycle by cycle from power-up. Each data input's cone is
// evaluated with the good machine's values where no faulty value reaches it. A chain flop after a
// faulty flop in its chain holds, d cycles after that flop held a value, the same value (through
// the chain's inversions), and before that its power-up value, unknown; the fault sites of the
// group and the flops outside the chains (but for the TAP's, which tck does not clock in shift)
// are unknown. A group whose fault sites feed a scan input or a scan output is not taken, since
// the shift itself would then differ. The set-up clocks only tck, so a faulty flop starts the flush
// at its power-up value, 0 or 1 but unknown: up to six of the group's flops, the last in each chain
// first, are split into every case of their power-up values, one case per bit of a word, and the
// others start unknown. The group is detected when every case shifts a known difference out; a
// flop that the fault makes hold its value is so detected once the flush has shifted both a known
// 0 and a known 1 into it.
// Splitting and merging copy and compare a case's whole history, so they are done for groups whose
// history holds at most kFlushHistory words, at most kFlushSplits times, and merging at most once
// every 64 cycles; a group beyond these bounds keeps its unknown cases and stays undetected.
static const size_t kFlushHistory = 4096;
static const int kFlushSplits = 64;

struct FlushGroup {
  vector<int> flops;                 // flop indices of the group
  vector<int> dirty;                 // cone nodes that a faulty value reaches, in level order
  vector<int> boundary;              // clean fan-ins of dirty nodes
  vector<char> seed_kind;            // per dirty node: 0 evaluated, 1 group flop state, 2 unknown, 3 shifted
  vector<int> seed_flop;             // per dirty node: position in flops for kinds 1 and 3
  vector<int> seed_delay;            // per dirty node: cycles behind that flop, for kind 3
  vector<char> seed_invert;          // per dirty node: inversion from that flop, for kind 3
  vector<int> d_dirty;               // per group flop: index into dirty of its data input, or -1
  vector<char> last_in_chain;        // per group flop: last of the group in its chain
  int depth = 0;                     // longest delay of a kind 3 seed
};

static void flush_rule(const Model &m, const Settings &s, const vector<std::pair<int, int>> &held, vector<char> &ds) {
  auto started = std::chrono::steady_clock::now();
  Frame fr = make_frame(m, s, held, false, true);
  // nodes whose value reaches a scan input or a scan output within one frame
  vector<char> feeds_shift(m.n, 0);
  {
    vector<int> stack;
    auto push = [&](int i) { if (!feeds_shift[i]) { feeds_shift[i] = 1; stack.push_back(i); } };
    for (auto &f : m.flops)
      if (f.chain >= 0 && f.si_pin >= 0) push(f.si_pin);
    for (size_t j = 0; j < m.outputs.size(); j++)
      if (m.output_scan[j]) push(m.outputs[j].first);
    while (!stack.empty()) {
      int i = stack.back();
      stack.pop_back();
      if (m.op[i] == SRC) continue;
      for (int j = m.fanin_start[i]; j < m.fanin_start[i + 1]; j++) push(m.fanins[j]);
    }
  }
  std::unordered_map<int, int> flop_of_state;
  for (size_t k = 0; k < m.flops.size(); k++) flop_of_state[m.flops[k].state] = k;
  vector<vector<int>> group_sites(m.se_groups.size());
  for (auto &ft : m.faults)
    if (ft.se_group >= 0 && ft.node >= 0) group_sites[ft.se_group].push_back(ft.node);
  int longest = 0;
  for (int x : m.chain_length) longest = std::max(longest, x);
  const int cycles = 2 * longest;
  const int words = (cycles + 63) / 64;

  // the groups' cones
  vector<FlushGroup> groups(m.se_groups.size());
  vector<char> taken(m.se_groups.size(), 1);
  vector<char> needed(m.n, 0);
  int excluded = 0;
  {
    vector<int> mark(m.n, -1), dirty_mark(m.n, -1), index_of(m.n, -1), boundary_mark(m.n, -1);
    for (size_t g = 0; g < m.se_groups.size(); g++) {
      auto &G = groups[g];
      G.flops = m.se_groups[g];
      for (int node : group_sites[g])
        if (feeds_shift[node]) taken[g] = 0;
      if (!taken[g]) { excluded++; continue; }
      // per chain, the group's flops by position
      std::map<int, vector<std::pair<int, int>>> in_chain;  // chain -> (position, index in group)
      for (size_t j = 0; j < G.flops.size(); j++) {
        auto &f = m.flops[G.flops[j]];
        if (f.chain < 0) die("a scan-enable group holds a flop outside the chains");
        in_chain[f.chain].push_back({f.position, (int)j});
      }
      for (auto &c : in_chain) std::sort(c.second.begin(), c.second.end());
      std::unordered_map<int, int> group_position;
      for (size_t j = 0; j < G.flops.size(); j++) group_position[m.flops[G.flops[j]].state] = j;
      std::unordered_map<int, char> site;
      for (int node : group_sites[g]) site[node] = 1;
      vector<int> cone, stack;
      for (int k : G.flops) {
        int d = m.flops[k].d_pin;
        if (d < 0) die("a chain flop without a data input in a scan-enable group");
        if (mark[d] != (int)g) { mark[d] = g; stack.push_back(d); }
      }
      while (!stack.empty()) {
        int i = stack.back();
        stack.pop_back();
        cone.push_back(i);
        if (m.op[i] == SRC || site.count(i)) continue;
        for (int j = m.fanin_start[i]; j < m.fanin_start[i + 1]; j++) {
          int n = m.fanins[j];
          if (mark[n] != (int)g) { mark[n] = g; stack.push_back(n); }
        }
      }
      std::sort(cone.begin(), cone.end(), [&](int a, int b) { return m.level[a] < m.level[b]; });
      for (int i : cone) {
        char kind = 0;
        int gp = -1, delay = 0;
        char invert = 0;
        if (site.count(i)) kind = 2;
        else if (m.op[i] == SRC) {
          auto fl = flop_of_state.find(i);
          if (fl != flop_of_state.end()) {
            auto &f = m.flops[fl->second];
            auto gpos = group_position.find(i);
            if (gpos != group_position.end()) { kind = 1; gp = gpos->second; }
            else if (f.chain < 0) { if (f.port != "tck") kind = 2; }
            else {
              auto c = in_chain.find(f.chain);
              if (c != in_chain.end() && f.position > c->second.front().first) {
                // the nearest faulty flop before it in its chain
                int before = -1;
                for (auto &pj : c->second)
                  if (pj.first < f.position) before = pj.second;
                auto &src = m.flops[G.flops[before]];
                kind = 3;
                gp = before;
                delay = f.position - src.position;
                invert = (src.inverted ? 1 : 0) ^ (f.inverted ? 1 : 0);
                G.depth = std::max(G.depth, delay);
              }
            }
          }
          if (!kind) continue;
        } else {
          bool any = false;
          for (int j = m.fanin_start[i]; j < m.fanin_start[i + 1] && !any; j++) any = dirty_mark[m.fanins[j]] == (int)g;
          if (!any) continue;
        }
        dirty_mark[i] = g;
        index_of[i] = G.dirty.size();
        G.dirty.push_back(i);
        G.seed_kind.push_back(kind);
        G.seed_flop.push_back(gp);
        G.seed_delay.push_back(delay);
        G.seed_invert.push_back(invert);
      }
      for (size_t x = 0; x < G.dirty.size(); x++) {
        int i = G.dirty[x];
        if (G.seed_kind[x]) continue;
        for (int j = m.fanin_start[i]; j < m.fanin_start[i + 1]; j++) {
          int n = m.fanins[j];
          if (dirty_mark[n] != (int)g && boundary_mark[n] != (int)g) {
            boundary_mark[n] = g;
            G.boundary.push_back(n);
            needed[n] = 1;
          }
        }
      }
      for (int k : G.flops) {
        auto &f = m.flops[k];
        G.d_dirty.push_back(dirty_mark[f.d_pin] == (int)g ? index_of[f.d_pin] : -1);
        G.last_in_chain.push_back(in_chain[f.chain].back().first == f.position);
        needed[f.d_pin] = 1;
        needed[f.si_pin] = 1;
      }
    }
  }

  // the good machine in the flush, kept for the nodes that the groups read
  vector<int> slot(m.n, -1), slots;
  for (int i = 0; i < m.n; i++)
    if (needed[i]) { slot[i] = slots.size(); slots.push_back(i); }
  vector<word> good_h((size_t)words * slots.size()), good_l((size_t)words * slots.size());
  {
    vector<int> chain_flop;
    for (size_t k = 0; k < m.flops.size(); k++)
      if (m.flops[k].chain >= 0) chain_flop.push_back(k);
    Values v(m.n);
    for (int w = 0; w < words; w++) {
      set_sources(m, fr, v);
      for (int k : chain_flop) {
        auto &f = m.flops[k];
        word h = 0, l = 0;
        for (int b = 0; b < 64; b++) {
          int t = w * 64 + b, u = t - 1 - f.position;
          if (t >= cycles || u < 0) continue;
          int bit = ((u >> 1) & 1) ^ (f.inverted ? 1 : 0);
          if (bit) h |= 1ULL << b; else l |= 1ULL << b;
        }
        v.h[f.state] = h;
        v.l[f.state] = l;
      }
      for (size_t c = 0; c < m.chain_in.size(); c++) {
        int node = m.sources[source_index(m, m.chain_in[c])].first;
        word h = 0, l = 0;
        for (int b = 0; b < 64; b++) {
          int t = w * 64 + b;
          if (((t >> 1) & 1)) h |= 1ULL << b; else l |= 1ULL << b;
        }
        v.h[node] = h;
        v.l[node] = l;
      }
      simulate_frame(m, fr, v);
      for (size_t x = 0; x < slots.size(); x++) {
        good_h[(size_t)w * slots.size() + x] = v.h[slots[x]];
        good_l[(size_t)w * slots.size() + x] = v.l[slots[x]];
      }
    }
  }
  double good_seconds = since(started);

  // each group's faulty flops through the flush, the groups shared among the threads
  std::atomic<size_t> next_group(0);
  std::atomic<int> full_lanes(0);
  auto work = [&]() {
    vector<word> H(m.n, 0), L(m.n, 0);
    for (;;) {
      size_t g = next_group++;
      if (g >= groups.size()) break;
      if (!taken[g]) continue;
      auto &G = groups[g];
      size_t nf = G.flops.size();
      // one case at first, every flop unknown; cases are added by splitting
      int keep = G.depth + 1;
      word open = 1;  // the cases not yet detected, one per bit; the first has every flop unknown
      int splits = 0;
      const int max_splits = keep * nf <= kFlushHistory ? kFlushSplits : 0;
      // states by cycle, kept for depth + 1 cycles: history[t % keep][j]
      vector<word> hist_h((size_t)keep * nf, 0), hist_l((size_t)keep * nf, 0);
      auto copy_lane = [&](int from, int to) {
        word keep_mask = ~(1ULL << to);
        for (size_t e = 0; e < hist_h.size(); e++) {
          hist_h[e] = (hist_h[e] & keep_mask) | (((hist_h[e] >> from) & 1) << to);
          hist_l[e] = (hist_l[e] & keep_mask) | (((hist_l[e] >> from) & 1) << to);
        }
      };
      // open cases with the same history have the same future: keep one of each
      int merged_at = -1;
      auto merge = [&](int t) {
        if (merged_at >= 0 && t - merged_at < 64) return;
        merged_at = t;
        for (int a = 0; a < 64; a++) {
          if (!((open >> a) & 1)) continue;
          for (int c = a + 1; c < 64; c++) {
            if (!((open >> c) & 1)) continue;
            bool same = true;
            for (size_t e = 0; e < hist_h.size() && same; e++)
              same = ((hist_h[e] >> a) & 1) == ((hist_h[e] >> c) & 1) && ((hist_l[e] >> a) & 1) == ((hist_l[e] >> c) & 1);
            if (same) open &= ~(1ULL << c);
          }
        }
      };
      for (int t = 0; t < cycles && open; t++) {
        int w = t / 64, b = t % 64;
        const word *gh = &good_h[(size_t)w * slots.size()], *gl = &good_l[(size_t)w * slots.size()];
        auto bit = [&](word x) { return ((x >> b) & 1) ? ~0ULL : 0ULL; };
        size_t now = (size_t)(t % keep) * nf;
        // split each open case in which a last flop of the group is unknown while the good
        // machine's value there is known, into one case with 0 and one with 1; a detected case's
        // bit is free again
        for (size_t j = 0; j < nf; j++) {
          auto &f = m.flops[G.flops[j]];
          if (!G.last_in_chain[j] || t < f.position + 1) continue;
          word unknown = open & ~(hist_h[now + j] | hist_l[now + j]);
          if (unknown && __builtin_popcountll(open) + __builtin_popcountll(unknown) > 64) {
            merge(t);
            unknown &= open;
          }
          for (int lane = 0; lane < 64 && unknown; lane++) {
            if (!((unknown >> lane) & 1)) continue;
            unknown &= ~(1ULL << lane);
            if (open == ~0ULL || splits >= max_splits) break;
            int fresh = __builtin_ctzll(~open);
            copy_lane(lane, fresh);
            hist_l[now + j] |= 1ULL << lane;
            hist_h[now + j] = (hist_h[now + j] | (1ULL << fresh));
            hist_l[now + j] &= ~(1ULL << fresh);
            open |= 1ULL << fresh;
            splits++;
          }
        }
        for (int i : G.boundary) { H[i] = bit(gh[slot[i]]); L[i] = bit(gl[slot[i]]); }
        for (size_t x = 0; x < G.dirty.size(); x++) {
          int i = G.dirty[x];
          switch (G.seed_kind[x]) {
            case 1: H[i] = hist_h[now + G.seed_flop[x]]; L[i] = hist_l[now + G.seed_flop[x]]; break;
            case 2: H[i] = 0; L[i] = 0; break;
            case 3: {
              int then = t - G.seed_delay[x];
              if (then < 0) { H[i] = 0; L[i] = 0; break; }
              size_t at = (size_t)(then % keep) * nf + G.seed_flop[x];
              if (G.seed_invert[x]) { H[i] = hist_l[at]; L[i] = hist_h[at]; }
              else { H[i] = hist_h[at]; L[i] = hist_l[at]; }
              break;
            }
            default: eval_node(m, i, H.data(), L.data(), H[i], L[i]);
          }
        }
        size_t after = (size_t)((t + 1) % keep) * nf;
        for (size_t j = 0; j < nf; j++) {
          auto &f = m.flops[G.flops[j]];
          int x = G.d_dirty[j];
          word nh = x >= 0 ? H[G.dirty[x]] : bit(gh[slot[f.d_pin]]);
          word nl = x >= 0 ? L[G.dirty[x]] : bit(gl[slot[f.d_pin]]);
          hist_h[after + j] = nh;
          hist_l[after + j] = nl;
          if (!G.last_in_chain[j]) continue;
          if (t + m.chain_length[f.chain] - f.position >= cycles) continue;
          // a known faulty value against the known value that the good machine shifts in
          open &= ~((nh & bit(gl[slot[f.si_pin]])) | (nl & bit(gh[slot[f.si_pin]])));
        }
      }
      if (!open) ds[g] = 1;
      else if (open == ~0ULL) full_lanes++;
    }
  };
  vector<std::thread> pool;
  for (int k = 0; k < std::max(1, s.threads); k++) pool.emplace_back(work);
  for (auto &th : pool) th.join();
  int detected = 0;
  for (char x : ds) detected += x;
  std::cerr << "flush: " << cycles << " cycles, " << detected << " of " << m.se_groups.size()
            << " scan-enable groups detected, " << full_lanes << " undetected at 64 cases, " << excluded << " feeding the shift path not taken, good machine "
            << std::fixed << std::setprecision(1) << good_seconds << " s, run " << since(started) << " s\n";
}

int main(int argc, char **argv) {
  Settings s;
  string model_path, out_path, only_path;
  for (int i = 1; i < argc; i++) {
    string a = argv[i];
    auto next = [&]() { if (i + 1 >= argc) die("missing value for " + a); return string(argv[++i]); };
    if (a == "--model") model_path = next();
    else if (a == "--out") out_path = next();
    else if (a == "--mode") s.mode = next();
    else if (a == "--threads") s.threads = std::stoi(next());
    else if (a == "--seed") s.seed = std::stoi(next());
    else if (a == "--random-blocks") s.random_blocks = std::stoi(next());
    else if (a == "--conflicts") s.conflicts = std::stoi(next());
    else if (a == "--first-conflicts") s.first_conflicts = std::stoi(next());
    else if (a == "--ud-conflicts") s.ud_conflicts = std::stoi(next());
    else if (a == "--observe-macro-inputs") s.observe_macro_inputs = true;
    else if (a == "--macro-bypass") s.macro_bypass = true;
    else if (a == "--clock-gate-scan-enable") s.icg_on_scan_en = true;
    else if (a == "--tap-in-chain") s.tap_in_chain = true;
    else if (a == "--max-patterns") s.max_patterns = std::stoi(next());
    else if (a == "--only") only_path = next();
    else if (a == "--nearest-observed") nearest_first = true;
    else die("unknown option " + a);
  }
  if (s.mode != "wrapped" && s.mode != "nowrap") die("mode must be wrapped or nowrap");
  if (model_path.empty() || out_path.empty()) die("--model and --out are needed");
  Model m = read_model(model_path);
  std::cerr << "model: " << m.n << " nodes, " << m.flops.size() << " flops, " << m.faults.size() << " faults\n";

  vector<std::pair<int, int>> held;
  run_setup(m, s, held);
  Frame fr = make_frame(m, s, held, false);
  Frame udf = make_frame(m, s, held, true);
  vector<int> free_position(m.n, -1);
  for (size_t k = 0; k < fr.free_sources.size(); k++) free_position[fr.free_sources[k]] = k;
  std::cerr << "frame: " << fr.free_sources.size() << " free sources, " << fr.observe.size() << " observed\n";

  // structural classes and the flush rule
  vector<char> se_ds(m.se_groups.size(), 0);
  flush_rule(m, s, held, se_ds);
  // a run of a modelled change may take only the faults that another run lost
  vector<char> taken(m.faults.size(), 1);
  if (!only_path.empty()) {
    std::ifstream only(only_path);
    if (!only) die("cannot read " + only_path);
    std::fill(taken.begin(), taken.end(), 0);
    int f;
    while (only >> f) {
      if (f < 0 || f >= (int)m.faults.size()) die("fault index out of range in " + only_path);
      taken[f] = 1;
    }
  }
  vector<int> targets;
  for (size_t f = 0; f < m.faults.size(); f++) {
    auto &ft = m.faults[f];
    if (!taken[f]) { ft.cls = UNTRIED; ft.reason = "not_in_run"; continue; }
    if (ft.kind == "DS") ft.cls = DS;
    else if (ft.kind == "UD") ft.cls = UD;
    else if (ft.kind == "AU") ft.cls = AU;
    else if (ft.kind == "PT") { ft.cls = PT; ft.possible = true; }
    else if (ft.node < 0) die("a fault without a node has no structural class");
    else if (ft.se_group >= 0 && se_ds[ft.se_group]) { ft.cls = DS; ft.reason = "scan_enable_flush"; }
    else targets.push_back(f);
  }
  std::cerr << "targets after structure: " << targets.size() << "\n";

  vector<int> detect_at(m.faults.size(), -1);
  vector<char> possible(m.faults.size(), 0);
  vector<Cube> patterns;
  std::mt19937_64 rng(s.seed);
  auto random_fill = [&](Cube &c) {
    for (auto &x : c)
      if (x == 2) x = rng() & 1;
  };

  // RANDOM PATTERNS
  for (int block = 0; block < s.random_blocks && !targets.empty(); block++) {
    size_t first = patterns.size();
    for (int p = 0; p < 64; p++) {
      Cube c(fr.free_sources.size(), 2);
      random_fill(c);
      patterns.push_back(c);
    }
    size_t before = targets.size();
    fault_simulate(m, fr, patterns, first, targets, detect_at, possible, s.threads);
    // keep only the patterns that detected a fault first
    vector<char> used(64, 0);
    for (size_t f = 0; f < m.faults.size(); f++)
      if (detect_at[f] >= (int)first) used[detect_at[f] - first] = 1;
    vector<int> remap(64, -1);
    vector<Cube> kept;
    for (int p = 0; p < 64; p++)
      if (used[p]) { remap[p] = first + kept.size(); kept.push_back(patterns[first + p]); }
    patterns.resize(first);
    for (auto &c : kept) patterns.push_back(c);
    for (size_t f = 0; f < m.faults.size(); f++)
      if (detect_at[f] >= (int)first) detect_at[f] = remap[detect_at[f] - first];
    std::cerr << "random block " << block << ": " << (before - targets.size()) << " detected, "
              << targets.size() << " left, " << patterns.size() << " patterns, run " << std::fixed
              << std::setprecision(1) << since(run_start) << " s\n";
    if (before - targets.size() < std::max<size_t>(16, before / 1000)) break;
  }

  // DETERMINISTIC PATTERNS
  vector<int> redundant_candidates;
  vector<char> proved_early(m.faults.size(), 0);
  {
    Bounds b = bounds(m, fr);
    vector<int> left;
    for (int f : targets) {
      auto &ft = m.faults[f];
      bool active = ft.value ? b.can0[ft.node] : b.can1[ft.node];
      if (detect_at[f] < 0 && (!active || !b.reach[ft.node])) {
        ft.cls = AU;
        ft.reason = !active ? "never_known" : "never_observed";
        redundant_candidates.push_back(f);
      } else {
        left.push_back(f);
      }
    }
    std::cerr << "bounds: " << redundant_candidates.size() << " faults can never be detected in the frame\n";
    (void)left;
  }
  size_t cursor = 0;
  vector<int> queue(targets);
  while (cursor < queue.size() && (int)patterns.size() < s.max_patterns) {
    vector<int> batch;
    while (cursor < queue.size() && (int)batch.size() < s.batch) {
      int f = queue[cursor++];
      if (detect_at[f] < 0 && m.faults[f].cls == UNTRIED) batch.push_back(f);
    }
    if (batch.empty()) break;
    vector<Outcome> outcomes(batch.size());
    auto batch_start = std::chrono::steady_clock::now();
    std::atomic<size_t> next(0);
    vector<std::thread> pool;
    for (int t = 0; t < s.threads; t++)
      pool.emplace_back([&]() {
        while (true) {
          size_t k = next.fetch_add(1);
          if (k >= batch.size()) break;
          auto &ft = m.faults[batch[k]];
          auto t0 = std::chrono::steady_clock::now();
          // A short search first. A fault that it leaves open is tried by the two-valued proof over
          // the free frame, which settles redundant logic far sooner than the three-valued search
          // does; a fault with a test there is searched again at the full limit.
          outcomes[k] = generate(m, fr, free_position, ft.node, ft.value, s.first_conflicts, nullptr);
          if (outcomes[k].status == 0 && !outcomes[k].capped) {
            int r = prove_redundant(m, udf, ft.node, ft.value, s.ud_conflicts);
            if (r == 20) {
              outcomes[k].status = 20;
              outcomes[k].proved = true;
            } else if (s.conflicts > s.first_conflicts) {
              outcomes[k] = generate(m, fr, free_position, ft.node, ft.value, s.conflicts, nullptr);
            }
          }
          outcomes[k].seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - t0).count();
        }
      });
    for (auto &th : pool) th.join();
    double search_wall = since(batch_start);
    // merge compatible cubes, in batch order
    vector<Cube> merged;
    vector<int> aimed;
    int found = 0, none = 0, open_ = 0;
    int capped = 0;
    double seconds_found = 0, seconds_none = 0, seconds_open = 0, slowest = 0;
    for (auto &o : outcomes) {
      (o.status == 10 ? found : o.status == 20 ? none : open_)++;
      capped += o.capped;
      (o.status == 10 ? seconds_found : o.status == 20 ? seconds_none : seconds_open) += o.seconds;
      slowest = std::max(slowest, o.seconds);
    }
    for (size_t k = 0; k < batch.size(); k++) {
      auto &o = outcomes[k];
      auto &ft = m.faults[batch[k]];
      if (o.status == 20) {
        ft.cls = AU;
        redundant_candidates.push_back(batch[k]);
        if (o.proved) proved_early[batch[k]] = 1;
        continue;
      }
      if (o.status != 10) { ft.cls = ND; ft.reason = "aborted"; continue; }
      bool placed = false;
      for (auto &c : merged) {
        bool fits = true;
        for (size_t q = 0; q < c.size() && fits; q++)
          if (o.cube[q] != 2 && c[q] != 2 && o.cube[q] != c[q]) fits = false;
        if (!fits) continue;
        for (size_t q = 0; q < c.size(); q++)
          if (o.cube[q] != 2) c[q] = o.cube[q];
        placed = true;
        break;
      }
      if (!placed) merged.push_back(o.cube);
      aimed.push_back(batch[k]);
    }
    size_t first = patterns.size();
    for (auto &c : merged) { random_fill(c); patterns.push_back(c); }
    vector<int> all_left;
    for (int f : targets)
      if (detect_at[f] < 0 && (m.faults[f].cls == UNTRIED || m.faults[f].cls == ND)) all_left.push_back(f);
    auto sim_start = std::chrono::steady_clock::now();
    if (!merged.empty()) fault_simulate(m, fr, patterns, first, all_left, detect_at, possible, s.threads);
    double sim_wall = since(sim_start);
    for (int f : aimed)
      if (detect_at[f] < 0) { m.faults[f].cls = ND; m.faults[f].reason = "cube_not_detected"; }
    for (size_t f = 0; f < m.faults.size(); f++)
      if (detect_at[f] >= 0 && m.faults[f].cls == ND) m.faults[f].cls = UNTRIED;
    size_t left = 0;
    for (int f : targets) left += detect_at[f] < 0 && m.faults[f].cls == UNTRIED;
    std::cerr << "batch to " << cursor << " (" << found << " found, " << none << " none, " << open_
              << " undecided): " << merged.size() << " patterns (" << patterns.size()
              << " in all), " << left << " untried left; search " << std::fixed << std::setprecision(1)
              << search_wall << " s (thread-seconds found " << seconds_found << ", none " << seconds_none
              << ", undecided " << seconds_open << ", slowest " << slowest << ", capped " << capped
              << "), simulation " << sim_wall << " s, run " << since(run_start) << " s\n";
  }

  // UNTESTABLE: a proof over the free frame decides UD; a difference there leaves AU
  {
    std::atomic<size_t> next(0);
    vector<int> results(redundant_candidates.size(), 0);
    vector<std::thread> pool;
    for (int t = 0; t < s.threads; t++)
      pool.emplace_back([&]() {
        while (true) {
          size_t k = next.fetch_add(1);
          if (k >= redundant_candidates.size()) break;
          auto &ft = m.faults[redundant_candidates[k]];
          results[k] = proved_early[redundant_candidates[k]] ? 20 : prove_redundant(m, udf, ft.node, ft.value, s.ud_conflicts);
        }
      });
    for (auto &th : pool) th.join();
    std::cerr << "untestable proofs: " << redundant_candidates.size() << " faults, run " << std::fixed
              << std::setprecision(1) << since(run_start) << " s\n";
    // UD REASONS: no path to an observed node, a value or path fixed by constants, or redundant logic
    Bounds tied = bounds(m, udf);
    vector<char> path = has_path(m, udf);
    for (size_t k = 0; k < redundant_candidates.size(); k++) {
      auto &ft = m.faults[redundant_candidates[k]];
      if (results[k] == 20) {
        ft.cls = UD;
        bool active = ft.value ? tied.can0[ft.node] : tied.can1[ft.node];
        if (!path[ft.node]) ft.reason = "unobserved";
        else if (!active || !tied.reach[ft.node]) ft.reason = "tied";
        else ft.reason = "redundant_sat";
      }
      else if (results[k] == 10) { ft.cls = AU; if (ft.reason == "-") ft.reason = "untestable_in_frame"; }
      else { ft.cls = AU; ft.reason = "proof_undecided"; }
    }
  }

  // STATIC COMPACTION: reverse-order fault simulation keeps the patterns that detect a fault first
  vector<int> detected;
  for (size_t f = 0; f < m.faults.size(); f++)
    if (detect_at[f] >= 0) detected.push_back(f);
  {
    vector<int> again(m.faults.size(), -1);
    vector<char> ignore(m.faults.size(), 0);
    vector<int> list(detected);
    fault_simulate(m, fr, patterns, 0, list, again, ignore, s.threads, true);
    vector<char> used(patterns.size(), 0);
    for (int f : detected) {
      if (again[f] < 0) die("a detected fault is not detected again in reverse order");
      used[again[f]] = 1;
    }
    vector<Cube> kept;
    for (size_t p = 0; p < patterns.size(); p++)
      if (used[p]) kept.push_back(patterns[p]);
    std::cerr << "compaction: " << patterns.size() << " to " << kept.size() << " patterns, run " << since(run_start)
              << " s\n";
    patterns.swap(kept);
  }
  // final forward simulation: the first detecting pattern and the possible detections
  std::fill(detect_at.begin(), detect_at.end(), -1);
  std::fill(possible.begin(), possible.end(), 0);
  {
    vector<int> list;
    for (size_t f = 0; f < m.faults.size(); f++)
      if (m.faults[f].cls != DS && m.faults[f].cls != UD && m.faults[f].node >= 0 && taken[f]) list.push_back(f);
    fault_simulate(m, fr, patterns, 0, list, detect_at, possible, s.threads);
  }
  for (size_t f = 0; f < m.faults.size(); f++) {
    auto &ft = m.faults[f];
    if (ft.cls == DS || ft.cls == UD || ft.node < 0 || !taken[f]) continue;
    if (detect_at[f] >= 0) {
      if (ft.cls == AU) die("a fault proved untestable was detected: the encodings disagree");
      ft.cls = DT; ft.pattern = detect_at[f]; ft.reason = "-";
    } else if (possible[f]) {
      if (ft.cls == UNTRIED || ft.cls == ND) { ft.cls = PT; ft.reason = "unknown_at_observation"; }
      else ft.possible = true;
    } else if (ft.cls == UNTRIED) {
      ft.cls = ND; ft.reason = "not_targeted";
    }
  }

  // OUTPUT: patterns as load and input values, the good responses, and the fault classes
  std::ofstream out(out_path);
  out << "setup_state";
  for (auto &kv : held) out << " " << (kv.second < 0 ? 'X' : char('0' + kv.second));
  out << "\n";
  out << "patterns " << patterns.size() << "\n";
  for (size_t start = 0; start < patterns.size(); start += 64) {
    size_t count = std::min<size_t>(64, patterns.size() - start);
    Values g(m.n);
    vector<int> none;
    fill_values(m, fr, patterns, start, count, none, g);
    for (size_t p = 0; p < count; p++) {
      auto ch = [&](int node) {
        word h = (g.h[node] >> p) & 1, l = (g.l[node] >> p) & 1;
        return h ? 'H' : l ? 'L' : 'X';
      };
      auto in = [&](int node) {
        word h = (g.h[node] >> p) & 1, l = (g.l[node] >> p) & 1;
        return h ? '1' : l ? '0' : 'N';
      };
      out << "pattern " << start + p << "\n";
      out << "load ";
      for (auto &f : m.flops)
        if (f.chain >= 0) out << in(f.state);
      out << "\ninputs ";
      for (size_t i = 0; i < m.sources.size(); i++)
        if (m.sources[i].second.rfind("pi_", 0) == 0) out << in(m.sources[i].first);
      out << "\noutputs ";
      for (auto &o : m.outputs) out << ch(o.first);
      out << "\ncapture ";
      for (auto &f : m.flops)
        if (f.chain >= 0) out << ch(f.next);
      out << "\n";
    }
  }
  int counts[7] = {0};
  for (auto &ft : m.faults) {
    counts[ft.cls]++;
    out << "result " << class_name[ft.cls] << " " << ft.pattern << " " << ft.reason << " " << (ft.possible ? 1 : 0)
        << "\n";
  }
  out << "end\n";
  std::cerr << "end of run " << since(run_start) << " s\n";
  std::cerr << "classes:";
  for (int c = 1; c < 7; c++) std::cerr << " " << class_name[c] << " " << counts[c];
  std::cerr << "\n";
  return 0;
}
